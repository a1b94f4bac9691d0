include tools/flow.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build

# cells that neither synthesis nor repair may pick
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN* ICG* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# lane
lane_DESIGN := bmrx_lane
lane_JSON := designs/bmrx_lane.json
lane_SDC := constraints/bmrx_lane.func.sdc
lane_VT := LVT
lane_SIGNAL_LAYERS := M2-M5
lane_CLOCK_LAYERS := M4-M5
lane_FREE_PORTS := scan_en
lane_SHIFT_INPUTS := scan_en scan_in*
lane_EXTRA_LEFS :=
lane_EXTRA_LIBS_SS :=
lane_EXTRA_LIBS_FF :=
lane_EXTRA_LIBS_TT :=
lane_GDS :=
lane_NEEDS :=
lane_CLOCKS := dsp_clk ring_clk
lane_GATE_SPAN := 30

# top, with the hardened lane and the SRAMs
top_DESIGN := heron_bmrx
top_JSON := design.json
top_SDC := constraints/heron_bmrx.func.sdc
top_VT := LVT SLVT
top_SIGNAL_LAYERS := M2-M7
top_CLOCK_LAYERS := M4-M7
top_FREE_PORTS := scan_en
# the top's chain inputs are timed in the functional mode as sign-off times them, against dsp_clk
top_SHIFT_INPUTS := scan_en
top_EXTRA_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUILD)/lane/bmrx_lane.lef
top_EXTRA_LIBS_SS := $(LIB_DIR)/fakeram_256x128.lib $(BUILD)/lane/bmrx_lane_SS.lib
top_EXTRA_LIBS_FF := $(LIB_DIR)/fakeram_256x128.lib $(BUILD)/lane/bmrx_lane_FF.lib
top_EXTRA_LIBS_TT := $(LIB_DIR)/fakeram_256x128.lib $(BUILD)/lane/bmrx_lane_TT.lib
top_GDS := $(BUILD)/lane/final.gds
top_CLOCKS := dsp_clk mac_clk ring_clk scan_clk
# a bank gate is copied for each cluster of its registers of this span in um
top_GATE_SPAN := 80
top_NEEDS := $(BUILD)/lane/final.gds $(BUILD)/lane/bmrx_lane.lef $(BUILD)/lane/bmrx_lane_SS.lib $(BUILD)/lane/bmrx_lane_FF.lib $(BUILD)/lane/bmrx_lane_TT.lib
top_SCRIPTS := $(addprefix flow/top/,macros.tcl pins.tcl scan_paths.tcl fixed_cells.tcl trunk.tcl trunk_report.tcl balance.tcl sram_balance.tcl shift_balance.tcl power_sources.tcl)
top_HOOKS := $(wildcard tools/hooks/*.tcl)

LEVELS := lane top
STAGES := floorplan pdn place cts groute groute_shift route route_hold route_shift final
# the lane repairs hold in the shift mode at global route, in a session of its own with that mode's constraints alone
lane_STAGES := floorplan pdn place cts groute groute_shift route final
# the top repairs hold in the shift mode at global route, and in both modes on the routed layout, each in a session
# of its own with that mode's constraints alone
top_STAGES := floorplan pdn place cts groute groute_shift route route_hold route_shift final
number_floorplan := 2
number_pdn := 3
number_place := 4
number_cts := 5
number_groute := 6
number_groute_shift := 6
number_route := 7
number_route_hold := 7
number_route_shift := 7
number_final := 8
previous_floorplan := 1_synth.v
previous_pdn := 2_floorplan.odb
previous_place := 3_pdn.odb
previous_cts := 4_place.odb
previous_groute := 5_cts.odb
previous_groute_shift := 6_groute.odb
previous_route := 6_groute.odb
previous_route_hold := 7_route.odb
previous_route_shift := 7_route_hold.odb
previous_final := 7_route.odb
lane_previous_route := 6_groute_shift.odb
top_previous_route := 6_groute_shift.odb
top_previous_final := 7_route_shift.odb
# the two routed repairs share their body, and the shift-mode ones read that mode's constraints
lane_groute_shift_DEPS := constraints/bmrx_lane.shift.sdc
top_groute_shift_DEPS := constraints/heron_bmrx.shift.sdc
top_route_hold_DEPS := flow/top/routed_hold.tcl
top_route_shift_DEPS := flow/top/routed_hold.tcl flow/top/shift_skew.tcl constraints/heron_bmrx.shift.sdc

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
vt_tag = $(if $(filter SLVT,$(1)),SL,$(if $(filter RVT,$(1)),R,L))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
slow_libs = $(foreach vt,$(1),$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# the settings that every layout session of a level reads
level_env = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) DESIGN=$($(1)_DESIGN) SDC=$($(1)_SDC) \
	VT_FLAVOURS="$($(1)_VT)" SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
	CLOCK_GATE_SPAN=$($(1)_GATE_SPAN) FLOW_FREE_PORTS="$($(1)_FREE_PORTS)" FLOW_SHIFT_INPUTS="$($(1)_SHIFT_INPUTS)" DONT_USE="$(DONT_USE)" EXTRA_LEFS="$($(1)_EXTRA_LEFS)" \
	EXTRA_LIBS_SS="$($(1)_EXTRA_LIBS_SS)" EXTRA_LIBS_FF="$($(1)_EXTRA_LIBS_FF)" EXTRA_LIBS_TT="$($(1)_EXTRA_LIBS_TT)"
settings = $(call level_env,$(1)) $(SYNTH_DONT_USE)

# $(1) level, $(2) script, $(3) log name, $(4) further settings
run_layout = @mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs && echo "$(1): $(3)" && \
	$(call level_env,$(1)) $(4) $(PNR) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1)

# writes the stamp only when the content of its inputs changes, so that make redoes a stage only then
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: all lane top top-trunk signoff ci-place clean-lane clean-top FORCE \
	$(foreach level,lane top,$(foreach step,synth $(STAGES) gds equiv equiv-synth equiv-place equiv-selftest,$(level)-$(step))) lane-abstract
all: lane top

define synth_rules
$(BUILD)/$(1)/1_synth.stamp: $($(1)_NEEDS) FORCE
	$$(call stamp,$$(call rtl_files,$($(1)_JSON)) $($(1)_JSON) $(SYNTH_SCRIPT) $($(1)_SDC) $($(1)_NEEDS),$$(call settings,$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "$(1): synthesis"
	@DESIGN_TOP=$($(1)_DESIGN) SYNTH_OUT=$(BUILD)/$(1) SYNTH_REPORTS=$(BUILD)/$(1)/reports THREADS=$(THREADS) \
	SYNTH_FILES="$$(call rtl_files,$($(1)_JSON))" SYNTH_SDC=$($(1)_SDC) \
	SYNTH_LIBS="$$(call slow_libs,$($(1)_VT)) $($(1)_EXTRA_LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$$(call cell_lefs,$($(1)_VT)) $($(1)_EXTRA_LEFS)" \
	PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1)
	cp $($(1)_SDC) $(BUILD)/$(1)/1_synth.sdc

$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

define stage_rules
$(BUILD)/$(1)/$(number_$(2))_$(2).stamp: $(BUILD)/$(1)/$(or $($(1)_previous_$(2)),$(previous_$(2))) $($(1)_NEEDS) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(or $($(1)_previous_$(2)),$(previous_$(2))) flow/$(1)/$(number_$(2))_$(2).tcl $($(1)_$(2)_DEPS) $$(sort $$(wildcard flow/common/*.tcl tools/hooks/after_constraints.tcl) $($(1)_HOOKS)) $($(1)_SCRIPTS) $($(1)_SDC) $($(1)_NEEDS),$$(call settings,$(1)))

$(BUILD)/$(1)/$(number_$(2))_$(2).odb: $(BUILD)/$(1)/$(number_$(2))_$(2).stamp
	$$(call run_layout,$(1),flow/$(1)/$(number_$(2))_$(2).tcl,$(number_$(2))_$(2))

$(1)-$(2): $(BUILD)/$(1)/$(number_$(2))_$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$($(level)_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# stream out: the routed DEF merged with the cells' layouts
$(BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$($*_VT)) $(abspath $($*_EXTRA_LEFS)) \
		--reference-dir $(abspath $(@D))

$(BUILD)/%/final.gds: $(BUILD)/%/8_final.odb $(BUILD)/%/klayout.lyt
	@echo "$*: stream out"
	@GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$($*_DESIGN) -rd in_def=$(BUILD)/$*/final.def \
		-rd in_files="$(call cell_gds,$($*_VT)) $($*_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$*/logs/gds.log; exit 1)

lane-gds: $(BUILD)/lane/final.gds
top-gds: $(BUILD)/top/final.gds

# equivalence of the placed netlist with the RTL, in two steps that chain: the synthesized netlist against the RTL,
# and the placed netlist, with its scan stitch, gate copies, buffers and sizing, against the synthesized netlist. Each
# runs in the build folder's real path, because the checker refuses links, with its inputs one folder below. The
# self-test changes one AND2x2 into an OR2x2 in a copy of each step's netlist, right after the step passed on the
# netlist itself, and wants the same job to refuse it: a difference or no proof, never a proof or a refused input.
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
# $(1) level, $(2) folder below the level's build folder, $(3) job template
equiv_job = sed -e "s|@TOP@|$($(1)_DESIGN)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@DIR@|$(2)|g" \
	-e "s|@CLOCKS@|$(call quoted_list,$($(1)_CLOCKS))|" \
	-e "s|@LIBS@|$(call quoted_list,$(call slow_libs,$($(1)_VT)) $(abspath $($(1)_EXTRA_LIBS_SS)))|" \
	$(3) > $(BUILD)/$(1)/$(2)/job.yaml
# $(1) level, $(2) folder: the step's log is logs/$(2).log, and its last lines are shown
equiv_step = cd $$(realpath $(BUILD))/$(1) && if $(call equiv_run,$(2)/job.yaml) > logs/$(2).log 2>&1; \
	then tail -3 logs/$(2).log; else tail -20 logs/$(2).log; exit 1; fi
# $(1) level, $(2) folder of a passing step, $(3) netlist in it that the copy changes
equiv_bad_copy = rm -rf $(BUILD)/$(1)/$(2)_bad && cp -r $(BUILD)/$(1)/$(2) $(BUILD)/$(1)/$(2)_bad && \
	sed -E '0,/(AND2x2)(_ASAP7_75t_[A-Z]+ )/s//OR2x2\2/' $(BUILD)/$(1)/$(2)/$(3) > $(BUILD)/$(1)/$(2)_bad/$(3) && \
	! cmp -s $(BUILD)/$(1)/$(2)/$(3) $(BUILD)/$(1)/$(2)_bad/$(3) && \
	sed -i "s|$(2)/|$(2)_bad/|g" $(BUILD)/$(1)/$(2)_bad/job.yaml
equiv_expect_difference = cd $$(realpath $(BUILD))/$(1) && { $(call equiv_run,$(2)_bad/job.yaml) > logs/$(2)_bad.log 2>&1; status=$$$$?; }; \
	grep -h 'Verdict' logs/$(2)_bad.log | cut -c1-300; \
	case " $(EQUIV_REFUSED_EXITS) " in *" $$$$status "*) echo "CHECK PASS $(1) $(2) self-test: the changed netlist is refused (exit $$$$status)";; \
	*) echo "CHECK FAIL $(1) $(2) self-test: exit $$$$status on the changed netlist"; exit 1;; esac

define equiv_rules
$(1)-equiv: $(1)-equiv-synth $(1)-equiv-place

$(1)-equiv-synth: $(BUILD)/$(1)/1_synth.v
	@mkdir -p $(BUILD)/$(1)/equiv_synth $(BUILD)/$(1)/logs
	@echo "$(1): equivalence of the synthesized netlist with the RTL"
	@$$(call synth_reference,$($(1)_DESIGN),$(BUILD)/$(1)/equiv_synth/ref.v,$$(call rtl_files,$($(1)_JSON)),$$(call slow_libs,$($(1)_VT)) $($(1)_EXTRA_LIBS_SS)) \
		> $(BUILD)/$(1)/logs/equiv_synth_ref.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/equiv_synth_ref.log; exit 1)
	@cp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/equiv_synth/net.v
	@$$(call equiv_job,$(1),equiv_synth,$(EQUIV_SYNTH_JOB))
	@$(call equiv_step,$(1),equiv_synth)

$(1)-equiv-place: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/1_synth.v | $(1)-equiv-synth
	@mkdir -p $(BUILD)/$(1)/equiv_place $(BUILD)/$(1)/logs
	@echo "$(1): equivalence of the placed netlist with the synthesized netlist"
	@python3 scripts/equiv_golden.py $(BUILD)/$(1)/1_synth.v $($(1)_DESIGN) scan_out $(BUILD)/$(1)/equiv_place/gold.v
	$$(call run_layout,$(1),scripts/equiv_netlist.tcl,equiv_netlist,EQUIV_SOURCE=$(BUILD)/$(1)/4_place.odb EQUIV_NETLIST=$(BUILD)/$(1)/equiv_place/net.v)
	@$$(call equiv_job,$(1),equiv_place,$(EQUIV_PLACE_JOB))
	@$(call equiv_step,$(1),equiv_place)

$(1)-equiv-selftest: | $(1)-equiv
	@$(call equiv_bad_copy,$(1),equiv_synth,net.v)
	@$(call equiv_expect_difference,$(1),equiv_synth)
	@$(call equiv_bad_copy,$(1),equiv_place,net.v)
	@$(call equiv_expect_difference,$(1),equiv_place)
	$$(call run_layout,$(1),tests/checks/equiv/lockup_to_d.tcl,equiv_lockup_bad,EQUIV_SOURCE=$(BUILD)/$(1)/4_place.odb BAD_ODB=$(BUILD)/$(1)/equiv_place_bad/lockup_to_d.odb)
	@if $(call level_env,$(1)) EQUIV_SOURCE=$(BUILD)/$(1)/equiv_place_bad/lockup_to_d.odb EQUIV_NETLIST=$(BUILD)/$(1)/equiv_place_bad/lockup.v \
		$(PNR) scripts/equiv_netlist.tcl > $(BUILD)/$(1)/logs/equiv_netlist_bad.log 2>&1 \
		|| ! grep -q 'ERROR: lockup latch .* reaches .* D, not a scan flop' $(BUILD)/$(1)/logs/equiv_netlist_bad.log; then \
		echo "CHECK FAIL $(1) equivalence copy self-test: a lockup latch that drives a D pin was bypassed"; exit 1; \
	else grep -h 'ERROR: lockup latch' $(BUILD)/$(1)/logs/equiv_netlist_bad.log; \
		echo "CHECK PASS $(1) equivalence copy self-test: the lockup latch that drives a D pin is refused"; fi
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# lane abstract, one timing view a corner, each from a session of its own
LANE_CORNERS := SS FF TT

$(BUILD)/lane/abstract.sdc: $(lane_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BUILD)/lane/bmrx_lane.lef: $(BUILD)/lane/8_final.odb flow/lane/abstract_lef.tcl
	$(call run_layout,lane,flow/lane/abstract_lef.tcl,abstract_lef)

$(BUILD)/lane/bmrx_lane_%.lib: $(BUILD)/lane/8_final.odb $(BUILD)/lane/abstract.sdc flow/lane/abstract_lib.tcl
	$(call run_layout,lane,flow/lane/abstract_lib.tcl,abstract_$*,VIEW_CORNER=$* FLOW_SHIFT_INPUTS=)

lane-abstract: $(BUILD)/lane/bmrx_lane.lef $(foreach corner,$(LANE_CORNERS),$(BUILD)/lane/bmrx_lane_$(corner).lib)

lane: lane-final lane-gds lane-abstract
top: top-final top-gds

# the trunk built alone on the placed top, with its arrival report at the lane clock pins
top-trunk: $(BUILD)/top/4_place.odb
	$(call run_layout,top,flow/top/trunk_alone.tcl,trunk_alone)
	@cat $(BUILD)/top/reports/trunk_arrival_trunk_alone.rpt

# continuous integration runs the lane through global placement and proves that netlist against the RTL, with the
# equivalence steps' self-test
ci-place: lane-place lane-equiv lane-equiv-selftest

# the release: both levels to GDS, sign-off of the lane and then the top, the hand-off views and the project's
# checks; every step runs, and the target fails at the end if any of them failed
signoff: lane top
	@status=0; \
	signoff run signoff/bmrx_lane.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/heron_bmrx.toml -j $(THREADS) --record || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean-lane:
	rm -rf $(BUILD)/lane

clean-top:
	rm -rf $(BUILD)/top

.SECONDARY: $(BUILD)/lane/klayout.lyt $(BUILD)/top/klayout.lyt

FORCE:

include flow/ci.mk
include flow/views.mk
