# hand-off views of both levels, from each level's routed database into build/views/<level>/
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_LEVELS := lane top
view_source_lane := lane
view_source_top := top

# The views read the finished layout through content stamps alone, never through make's own prerequisites, so that
# make views does not start a layout stage. Build the levels first.
view_inputs = $(BUILD)/$(view_source_$(1))/8_final.odb flow/common/setup.tcl $(wildcard tools/hooks/after_constraints.tcl) \
	$($(1)_SDC) $($(view_source_$(1))_NEEDS)
view_name = $(VIEWS)/$(1)/$($(1)_DESIGN)
view_files = $(addprefix $(call view_name,$(1)),.gds .lef .v _pg.v .func.sdc .shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-check

define view_rules
# netlists and parasitics from one session
$(VIEWS)/stamps/$(1)_routed.stamp: FORCE
	$$(call stamp,$(call view_inputs,$(1)) flow/views/routed.tcl,$$(call level_env,$(view_source_$(1))) VIEW_CORNERS=$(VIEW_CORNERS))

$(addprefix $(call view_name,$(1)),.v _pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) &: $(VIEWS)/stamps/$(1)_routed.stamp
	@mkdir -p $(VIEWS)/$(1)
	$$(call run_layout,$(view_source_$(1)),flow/views/routed.tcl,views_routed,VIEW_DIR=$(VIEWS)/$(1) VIEW_CORNERS="$(VIEW_CORNERS)")

# the layout as streamed out, copied
$(VIEWS)/stamps/$(1)_gds.stamp: FORCE
	$$(call stamp,$(BUILD)/$(view_source_$(1))/final.gds,)

$(call view_name,$(1)).gds: $(VIEWS)/stamps/$(1)_gds.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(view_source_$(1))/final.gds $$@

$(call view_name,$(1)).%.sdc: constraints/$($(1)_DESIGN).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# lane: the abstract and timing views that the top was built and timed with, copied as they are
$(VIEWS)/stamps/lane_abstract.stamp: FORCE
	$(call stamp,$(BUILD)/$(view_source_lane)/bmrx_lane.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(view_source_lane)/bmrx_lane_$(corner).lib),)

$(call view_name,lane).lef $(foreach corner,$(VIEW_CORNERS),$(call view_name,lane)_$(corner).lib) &: $(VIEWS)/stamps/lane_abstract.stamp
	@mkdir -p $(VIEWS)/lane
	cp $(BUILD)/$(view_source_lane)/bmrx_lane.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(view_source_lane)/bmrx_lane_$(corner).lib) $(VIEWS)/lane/

# top: the abstract, and a timing view per corner, each corner in a session of its own because with several corners
# loaded the fast view is written with the slow delays
$(VIEWS)/stamps/top_lef.stamp: FORCE
	$(call stamp,$(call view_inputs,top) flow/views/abstract_lef.tcl,$(call level_env,$(view_source_top)))

$(call view_name,top).lef: $(VIEWS)/stamps/top_lef.stamp
	@mkdir -p $(@D)
	$(call run_layout,$(view_source_top),flow/views/abstract_lef.tcl,views_lef,VIEW_LEF=$@)

$(BUILD)/top/abstract.sdc: $(top_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/stamps/top_%_lib.stamp: FORCE | $(BUILD)/$(view_source_top)/abstract.sdc
	$(call stamp,$(call view_inputs,top) $(BUILD)/$(view_source_top)/abstract.sdc flow/views/timing_model.tcl,$(call level_env,$(view_source_top)))

$(call view_name,top)_%.lib: $(VIEWS)/stamps/top_%_lib.stamp $(call view_name,top)_%.spef
	$(call run_layout,$(view_source_top),flow/views/timing_model.tcl,views_lib_$*,SDC=$(BUILD)/$(view_source_top)/abstract.sdc VIEW_CORNER=$* \
		FLOW_SHIFT_INPUTS= VIEW_SPEF=$(call view_name,top)_$*.spef VIEW_LIB=$@)

# pattern stamps would otherwise be removed as intermediate files, and every view rebuilt at the next call
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/stamps/top_$(corner)_lib.stamp)

# a list of every view with its size, checksum and commit, then the consistency check of each level's views
$(VIEWS)/MANIFEST.tsv: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level))) scripts/view_manifest.py FORCE
	python3 scripts/view_manifest.py --out $@ $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level))

views-check: $(VIEWS)/MANIFEST.tsv
	@status=0; \
	for level in $(VIEW_LEVELS); do python3 scripts/check_views.py $$level --views $(VIEWS) || status=1; done; \
	exit $$status

views: $(VIEWS)/MANIFEST.tsv views-check
