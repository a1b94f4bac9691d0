# release 1.1: the late-preamble ECO on the routed databases of 1.0. The ECO reads those databases as they are and
# never rebuilds them, so make lane top must have run first.
LANE_BASE := $(BUILD)/lane
TOP_BASE := $(BUILD)/top
LANE_ECO := $(BUILD)/lane_eco
TOP_ECO := $(BUILD)/top_eco

.PHONY: eco lane-eco top-eco lane_eco-synth lane_eco-patch lane_eco-route lane_eco-final lane_eco-timing \
	lane_eco-abstract lane_eco-gds lane_eco-lef-check lane_eco-signatures lane_eco-equiv lane_eco-scan top_eco-final top_eco-gds \
	lane_eco-eco-synth lane_eco-equiv-eco-synth

# patched lane, synthesized as 1.0's lane was
lane_eco_DESIGN := $(lane_DESIGN)
lane_eco_JSON := $(ECO_SRC)/designs/bmrx_lane.json
lane_eco_SDC := $(lane_SDC)
lane_eco_VT := $(lane_VT)
lane_eco_SIGNAL_LAYERS := $(lane_SIGNAL_LAYERS)
lane_eco_CLOCK_LAYERS := $(lane_CLOCK_LAYERS)
lane_eco_FREE_PORTS := $(lane_FREE_PORTS)
lane_eco_SHIFT_INPUTS := $(lane_SHIFT_INPUTS)
lane_eco_EXTRA_LEFS :=
lane_eco_EXTRA_LIBS_SS :=
lane_eco_EXTRA_LIBS_FF :=
lane_eco_EXTRA_LIBS_TT :=
lane_eco_GDS :=
lane_eco_CLOCKS := $(lane_CLOCKS)
lane_eco_NEEDS := $(ECO_SRC)/design.json

$(eval $(call synth_rules,lane_eco))

# registers with a new next state, and their cones as cells for the routed lane
lane_eco_CONE_INPUTS := $(LANE_ECO)/1_synth.v $(LANE_BASE)/1_synth.v $(LANE_BASE)/final.v $(LANE_BASE)/final.def \
	$(LANE_BASE)/scan_chains.json scripts/eco_cones.py scripts/layout_files.py

$(LANE_ECO)/eco_patch.stamp: $(LANE_ECO)/1_synth.v FORCE
	$(call stamp,$(lane_eco_CONE_INPUTS),$(call slow_libs,$(lane_VT)))

$(LANE_ECO)/eco_patch.tcl: $(LANE_ECO)/eco_patch.stamp
	@mkdir -p $(LANE_ECO)/logs $(LANE_ECO)/reports
	@echo "lane_eco: changed cones"
	@python3 scripts/eco_cones.py --top $(lane_DESIGN) --old $(LANE_BASE)/1_synth.v --new $(LANE_ECO)/1_synth.v \
		--layout $(LANE_BASE)/final.v --layout-def $(LANE_BASE)/final.def --chains $(LANE_BASE)/scan_chains.json \
		--liberty $(call slow_libs,$(lane_VT)) --patch $@.new --chains-out $(LANE_ECO)/scan_chains.json \
		--report $(LANE_ECO)/reports/eco_cones.txt > $(LANE_ECO)/logs/eco_cones.log 2>&1 \
		|| (tail -20 $(LANE_ECO)/logs/eco_cones.log; exit 1)
	@mv $@.new $@

lane_eco-patch: $(LANE_ECO)/eco_patch.tcl

# the cones go into 1.0's filled lane, then placement of the new cells alone and incremental routing. The new cells
# are repaired on placement estimates, which read about 12 ps better than the extracted wires on this block, so the
# repair aims at 25 ps. The router's own settings for that repair come from the tool layer.
ECO_REPAIR_HOOK := $(wildcard tools/eco/repair.tcl)
lane_eco_route_settings = ECO_BASE=$(LANE_BASE)/8_final.odb ECO_PATCH=$(LANE_ECO)/eco_patch.tcl ECO_SETUP_MARGIN=25 \
	ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)

$(LANE_ECO)/7_route.stamp: $(LANE_ECO)/eco_patch.tcl FORCE
	$(call stamp,$(LANE_ECO)/eco_patch.tcl $(LANE_BASE)/8_final.odb flow/eco/lane_patch.tcl flow/common/setup.tcl \
		tools/hooks/after_constraints.tcl $(ECO_REPAIR_HOOK) $(lane_SDC),$(call settings,lane_eco) $(lane_eco_route_settings))

$(LANE_ECO)/7_route.odb: $(LANE_ECO)/7_route.stamp
	$(call run_layout,lane_eco,flow/eco/lane_patch.tcl,7_route,$(lane_eco_route_settings))

lane_eco-route: $(LANE_ECO)/7_route.odb

# fill, extraction and the final files, by 1.0's own final stage
$(LANE_ECO)/8_final.stamp: $(LANE_ECO)/7_route.odb FORCE
	$(call stamp,$(LANE_ECO)/7_route.odb flow/lane/8_final.tcl $(sort $(wildcard flow/common/*.tcl)) \
		tools/hooks/after_constraints.tcl $(lane_SDC),$(call settings,lane_eco))

$(LANE_ECO)/8_final.odb: $(LANE_ECO)/8_final.stamp
	$(call run_layout,lane_eco,flow/lane/8_final.tcl,8_final)

lane_eco-final: $(LANE_ECO)/8_final.odb

# 1.0's synthesis with the patch applied, as the layout implements it: the same cones, rewired data pins, new register
# and removals, without scan, repair buffers or fill. The removals must match the layout's change list.
$(LANE_ECO)/eco_synth.v: $(LANE_ECO)/7_route.odb $(LANE_ECO)/eco_patch.tcl scripts/eco_synth.py scripts/eco_cones.py
	@mkdir -p $(LANE_ECO)/logs $(LANE_ECO)/reports
	@echo "lane_eco: synthesized netlist of the ECO"
	@python3 scripts/eco_synth.py --top $(lane_DESIGN) --old $(LANE_BASE)/1_synth.v --new $(LANE_ECO)/1_synth.v \
		--layout $(LANE_BASE)/final.v --patch $(LANE_ECO)/eco_patch.tcl --changes $(LANE_ECO)/eco_changes.txt \
		--liberty $(call slow_libs,$(lane_VT)) --out $@ --report $(LANE_ECO)/reports/eco_synth.txt \
		> $(LANE_ECO)/logs/eco_synth.log 2>&1 || (tail -20 $(LANE_ECO)/logs/eco_synth.log; exit 1)

lane_eco-eco-synth: $(LANE_ECO)/eco_synth.v

# both modes at both corners on the flow's extraction, for 1.0 and the ECO; $(1) level, $(2) mode, $(3) 1.0's level
define mode_timing_rules
$(BUILD)/$(1)/reports/timing_$(2).rpt: $(BUILD)/$(1)/8_final.odb flow/eco/mode_timing.tcl $(mode_sdc_$(2)_$(3))
	$$(call run_layout,$(1),flow/eco/mode_timing.tcl,timing_$(2),$(mode_settings_$(2)_$(3)) \
		TIMING_SOURCE=$(BUILD)/$(1)/8_final.odb TIMING_SPEF=$(BUILD)/$(1)/final.spef TIMING_REPORT=timing_$(2))

$(BUILD)/$(1)/reports/release_timing_$(2).rpt: $(BUILD)/$(3)/final.spef flow/eco/mode_timing.tcl $(mode_sdc_$(2)_$(3))
	$$(call run_layout,$(1),flow/eco/mode_timing.tcl,release_timing_$(2),$$(call level_env,$(3)) BUILD_DIR=$(BUILD)/$(1) \
		$(mode_settings_$(2)_$(3)) TIMING_SOURCE=$(BUILD)/$(3)/8_final.odb TIMING_SPEF=$(BUILD)/$(3)/final.spef \
		TIMING_REPORT=release_timing_$(2))
endef

mode_sdc_func_lane := $(lane_SDC)
mode_sdc_shift_lane := constraints/bmrx_lane.shift.sdc
mode_sdc_func_top := $(top_SDC)
mode_sdc_shift_top := constraints/heron_bmrx.shift.sdc
mode_settings_func_lane := SDC=$(lane_SDC)
mode_settings_func_top := SDC=$(top_SDC)
mode_settings_shift_lane := SDC=$(mode_sdc_shift_lane) FLOW_FREE_PORTS= FLOW_SHIFT_INPUTS=
mode_settings_shift_top := SDC=$(mode_sdc_shift_top) FLOW_FREE_PORTS= FLOW_SHIFT_INPUTS=
ECO_MODES := func shift

$(foreach mode,$(ECO_MODES),$(eval $(call mode_timing_rules,lane_eco,$(mode),lane)))

lane_eco-timing: $(foreach mode,$(ECO_MODES),$(LANE_ECO)/reports/timing_$(mode).rpt $(LANE_ECO)/reports/release_timing_$(mode).rpt)

# a quick random-pattern look at the final netlist against the patched synthesis, ahead of the proof
lane_eco-signatures: $(LANE_ECO)/8_final.odb
	python3 scripts/eco_signatures.py --top $(lane_DESIGN) --reference $(LANE_ECO)/1_synth.v \
		--candidate $(LANE_ECO)/final.v --liberty $(call slow_libs,$(lane_VT))

# equivalence in two proofs that chain: the patched RTL against its synthesis, with the synthesis's stages, as 1.0's
# placed netlists are proved, and that synthesis against the ECO's final netlist. The one proof of the RTL against
# the final netlist found no answer within the checker's budget, since outside the patched cones that netlist holds
# 1.0's logic, which the stages of the patched synthesis do not describe.
lane_eco_fill_job = sed -e "s|@TOP@|$(lane_DESIGN)|" -e "s|@THREADS@|$(THREADS)|" \
	-e "s|@CLOCKS@|$(call quoted_list,$(lane_CLOCKS))|" -e "s|@LIBS@|$(call quoted_list,$(call slow_libs,$(lane_VT)))|"

lane_eco-equiv: $(LANE_ECO)/8_final.odb
	@mkdir -p $(LANE_ECO)/equiv $(LANE_ECO)/layout_proof/equiv $(LANE_ECO)/logs
	@echo "lane_eco: equivalence of the RTL and the synthesis"
	@$(call synth_reference,$(lane_DESIGN),$(LANE_ECO)/equiv/ref.v,$(call rtl_files,$(lane_eco_JSON)),$(call slow_libs,$(lane_VT))) \
		> $(LANE_ECO)/logs/equiv_ref.log 2>&1 || (tail -20 $(LANE_ECO)/logs/equiv_ref.log; exit 1)
	$(call run_layout,lane_eco,flow/eco/equiv_synth.tcl,equiv_synth,EQUIV_SOURCE=$(LANE_ECO)/1_synth.v EQUIV_NETLIST=$(LANE_ECO)/equiv/net.v)
	@$(lane_eco_fill_job) $(EQUIV_JOB) > $(LANE_ECO)/equiv/job.yaml
	@cd $$(realpath $(LANE_ECO)) && $(call equiv_run,equiv/job.yaml) > logs/equiv_synthesis.log 2>&1 \
		|| (tail -20 logs/equiv_synthesis.log; exit 1)
	@tail -1 $(LANE_ECO)/logs/equiv_synthesis.log
	@echo "lane_eco: equivalence of the synthesis and the final netlist"
	@cp $(LANE_ECO)/equiv/net.v $(LANE_ECO)/layout_proof/equiv/synth.v
	$(call run_layout,lane_eco,flow/common/equiv_netlist.tcl,equiv_netlist,EQUIV_SOURCE=$(LANE_ECO)/8_final.odb EQUIV_NETLIST=$(LANE_ECO)/layout_proof/equiv/net.v)
	@$(lane_eco_fill_job) $(EQUIV_GATES_JOB) > $(LANE_ECO)/layout_proof/equiv/job.yaml
	@cd $$(realpath $(LANE_ECO))/layout_proof && $(call equiv_run,equiv/job.yaml) > ../logs/equiv_layout.log 2>&1 \
		|| (tail -20 ../logs/equiv_layout.log; exit 1)
	@tail -1 $(LANE_ECO)/logs/equiv_layout.log

# the ECO's synthesized netlist against the patched synthesis, which chains to the RTL by the first proof above, and
# against the final netlist. Both are gate-level proofs without stages.
lane_eco-equiv-eco-synth: $(LANE_ECO)/eco_synth.v $(LANE_ECO)/8_final.odb
	@mkdir -p $(LANE_ECO)/synth_proof/equiv $(LANE_ECO)/eco_proof/equiv $(LANE_ECO)/logs
	@echo "lane_eco: equivalence of the synthesis and the ECO's synthesized netlist"
	$(call run_layout,lane_eco,flow/eco/equiv_synth.tcl,equiv_eco_synth_golden,EQUIV_SOURCE=$(LANE_ECO)/1_synth.v EQUIV_NETLIST=$(LANE_ECO)/synth_proof/equiv/synth.v)
	$(call run_layout,lane_eco,flow/eco/equiv_synth.tcl,equiv_eco_synth_netlist,EQUIV_SOURCE=$(LANE_ECO)/eco_synth.v EQUIV_NETLIST=$(LANE_ECO)/synth_proof/equiv/net.v)
	@$(lane_eco_fill_job) $(EQUIV_GATES_JOB) > $(LANE_ECO)/synth_proof/equiv/job.yaml
	@cd $$(realpath $(LANE_ECO))/synth_proof && $(call equiv_run,equiv/job.yaml) > ../logs/equiv_eco_synth.log 2>&1 \
		|| (tail -20 ../logs/equiv_eco_synth.log; exit 1)
	@tail -1 $(LANE_ECO)/logs/equiv_eco_synth.log
	@echo "lane_eco: equivalence of the ECO's synthesized netlist and the final netlist"
	@cp $(LANE_ECO)/synth_proof/equiv/net.v $(LANE_ECO)/eco_proof/equiv/synth.v
	$(call run_layout,lane_eco,flow/common/equiv_netlist.tcl,equiv_eco_layout_netlist,EQUIV_SOURCE=$(LANE_ECO)/8_final.odb EQUIV_NETLIST=$(LANE_ECO)/eco_proof/equiv/net.v)
	@$(lane_eco_fill_job) $(EQUIV_GATES_JOB) > $(LANE_ECO)/eco_proof/equiv/job.yaml
	@cd $$(realpath $(LANE_ECO))/eco_proof && $(call equiv_run,equiv/job.yaml) > ../logs/equiv_eco_layout.log 2>&1 \
		|| (tail -20 ../logs/equiv_eco_layout.log; exit 1)
	@tail -1 $(LANE_ECO)/logs/equiv_eco_layout.log

# every chain of the ECO's final netlist shifted and captured in simulation
lane_eco-scan: $(LANE_ECO)/8_final.odb
	python3 scripts/scan_shift_sim.py lane --netlist $(LANE_ECO)/final.v --out $(LANE_ECO)/scan

# lane views for the top, each timing view from a session of its own
$(LANE_ECO)/abstract.sdc: $(lane_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_ECO)/bmrx_lane.lef: $(LANE_ECO)/8_final.odb flow/lane/abstract_lef.tcl
	$(call run_layout,lane_eco,flow/lane/abstract_lef.tcl,abstract_lef)

$(LANE_ECO)/bmrx_lane_%.lib: $(LANE_ECO)/8_final.odb $(LANE_ECO)/abstract.sdc flow/lane/abstract_lib.tcl
	$(call run_layout,lane_eco,flow/lane/abstract_lib.tcl,abstract_$*,VIEW_CORNER=$* FLOW_SHIFT_INPUTS=)

lane_eco-abstract: $(LANE_ECO)/bmrx_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO)/bmrx_lane_$(corner).lib)

# the top keeps 1.0's lane outline and pins
lane_eco-lef-check: $(LANE_ECO)/bmrx_lane.lef
	python3 scripts/eco_lef_check.py --macro $(lane_DESIGN) $(LANE_BASE)/bmrx_lane.lef $<

lane_eco-gds: $(LANE_ECO)/final.gds

# cells and wires changed against 1.0, at both levels
$(BUILD)/%/reports/eco_compare.txt: $(BUILD)/%/8_final.odb scripts/eco_compare.py
	python3 scripts/eco_compare.py $(BUILD)/$(base_of_$*)/final.def $(BUILD)/$*/final.def \
		--list $(BUILD)/$*/reports/eco_changed.txt > $@
	@cat $@

base_of_lane_eco := lane
base_of_top_eco := top

lane-eco: lane_eco-final lane_eco-timing lane_eco-abstract lane_eco-lef-check lane_eco-gds $(LANE_ECO)/reports/eco_compare.txt \
	$(LANE_ECO)/eco_synth.v

# top: 1.0's routed database timed with the new lane views
top_eco_DESIGN := $(top_DESIGN)
top_eco_SDC := $(top_SDC)
top_eco_VT := $(top_VT)
top_eco_SIGNAL_LAYERS := $(top_SIGNAL_LAYERS)
top_eco_CLOCK_LAYERS := $(top_CLOCK_LAYERS)
top_eco_FREE_PORTS := $(top_FREE_PORTS)
top_eco_SHIFT_INPUTS := $(top_SHIFT_INPUTS)
top_eco_EXTRA_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_ECO)/bmrx_lane.lef
top_eco_EXTRA_LIBS_SS := $(LIB_DIR)/fakeram_256x128.lib $(LANE_ECO)/bmrx_lane_SS.lib
top_eco_EXTRA_LIBS_FF := $(LIB_DIR)/fakeram_256x128.lib $(LANE_ECO)/bmrx_lane_FF.lib
top_eco_EXTRA_LIBS_TT := $(LIB_DIR)/fakeram_256x128.lib $(LANE_ECO)/bmrx_lane_TT.lib
top_eco_GDS := $(LANE_ECO)/final.gds
top_eco_NEEDS := $(LANE_ECO)/final.gds $(LANE_ECO)/bmrx_lane.lef $(LANE_ECO)/bmrx_lane_SS.lib $(LANE_ECO)/bmrx_lane_FF.lib \
	$(LANE_ECO)/bmrx_lane_TT.lib

$(TOP_ECO)/8_final.stamp: $(top_eco_NEEDS) FORCE
	$(call stamp,$(TOP_BASE)/8_final.odb flow/eco/top_final.tcl $(sort $(wildcard flow/common/*.tcl tools/hooks/*.tcl)) \
		$(top_SCRIPTS) $(top_SDC) $(top_eco_NEEDS),$(call settings,top_eco))

$(TOP_ECO)/8_final.odb: $(TOP_ECO)/8_final.stamp
	$(call run_layout,top_eco,flow/eco/top_final.tcl,8_final,ECO_BASE=$(TOP_BASE)/8_final.odb)

top_eco-final: $(TOP_ECO)/8_final.odb
top_eco-gds: $(TOP_ECO)/final.gds

$(foreach mode,$(ECO_MODES),$(eval $(call mode_timing_rules,top_eco,$(mode),top)))

top-eco: top_eco-final top_eco-gds $(TOP_ECO)/reports/eco_compare.txt $(foreach mode,$(ECO_MODES),$(TOP_ECO)/reports/timing_$(mode).rpt $(TOP_ECO)/reports/release_timing_$(mode).rpt)

eco: lane-eco lane_eco-signatures lane_eco-equiv lane_eco-equiv-eco-synth lane_eco-scan top-eco

.SECONDARY: $(LANE_ECO)/klayout.lyt $(TOP_ECO)/klayout.lyt
