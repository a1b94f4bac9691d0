# the project's own measurements on release 1.1's signed-off layouts, as flow/ci.mk makes them for 1.0; each is a
# target of its own so that make -k runs them all, and the lane's clock figures come first because the top's read them
ECO_LANE_SIGNOFF := $(BUILD)/signoff/bmrx_lane_eco
ECO_TOP_SIGNOFF := $(BUILD)/signoff/heron_bmrx_eco
ECO_CHECKS := $(BUILD)/checks/eco
TIMER := sta -no_init -no_splash -exit

ECO_LANE_CHECKS := check-lane-eco-floorplan check-lane-eco-clock check-lane-eco-scan check-lane-eco-xprop check-lane-eco-equiv
ECO_TOP_CHECKS := check-top-eco-layout check-top-eco-floorplan check-top-eco-clock check-top-eco-clock-flow check-top-eco-flat \
	check-top-eco-flat-flow check-top-eco-scan check-top-eco-xprop check-top-eco-equiv
.PHONY: checks-eco checks-lane-eco checks-top-eco $(ECO_LANE_CHECKS) $(ECO_TOP_CHECKS)

checks-eco: checks-lane-eco checks-top-eco
checks-lane-eco: $(ECO_LANE_CHECKS)
checks-top-eco: $(ECO_TOP_CHECKS)

# lane
check-lane-eco-floorplan:
	python3 scripts/check_floorplan.py lane --def $(BUILD)/lane_eco/final.def

check-lane-eco-clock:
	LEVEL=lane SIGNOFF_DIR=$(ECO_LANE_SIGNOFF) RESULT_DIR=$(ECO_CHECKS)/clock $(TIMER) scripts/clock_report.tcl

check-lane-eco-scan:
	python3 scripts/scan_shift_sim.py lane --netlist $(ECO_LANE_SIGNOFF)/layout/final.v --out $(ECO_CHECKS)/scan_lane

check-lane-eco-equiv: lane_eco-equiv

check-lane-eco-xprop: eco-src
	python3 scripts/xprop_check.py lane --design-json $(ECO_SRC)/designs/bmrx_lane.json --out $(ECO_CHECKS)/xprop_lane

# Sign-off's frozen check takes a start that equals the final DEF for the final layout itself, so the top's placement,
# pins and wires are held to 1.0's by comparing the two DEFs byte for byte.
check-top-eco-layout:
	@if cmp -s $(BUILD)/top/final.def $(BUILD)/top_eco/final.def; then \
		echo "CHECK PASS top_eco_layout: the ECO'd top's DEF is 1.0's, byte for byte"; \
	else echo "CHECK FAIL top_eco_layout: the ECO'd top's DEF differs from 1.0's (or one is missing)"; exit 1; fi

# top, with the lane's ECO'd views; its clock figures and flat timing twice, on sign-off's extraction and on the
# flow's extraction of the router's database, as for 1.0
check-top-eco-floorplan:
	python3 scripts/check_floorplan.py top --def $(BUILD)/top_eco/final.def --lef $(BUILD)/lane_eco/bmrx_lane.lef

check-top-eco-clock: check-lane-eco-clock
	LEVEL=top SIGNOFF_DIR=$(ECO_TOP_SIGNOFF) LANE_BUILD=$(BUILD)/lane_eco RESULT_DIR=$(ECO_CHECKS)/clock \
		$(TIMER) scripts/clock_report.tcl

check-top-eco-clock-flow:
	LEVEL=lane SIGNOFF_DIR=$(ECO_LANE_SIGNOFF) RESULT_DIR=$(ECO_CHECKS)/clock_flow $(TIMER) scripts/clock_report.tcl
	LEVEL=top SIGNOFF_DIR=$(ECO_TOP_SIGNOFF) LANE_BUILD=$(BUILD)/lane_eco RESULT_DIR=$(ECO_CHECKS)/clock_flow \
		SPEF=$(BUILD)/top_eco/final.spef $(TIMER) scripts/clock_report.tcl

check-top-eco-flat:
	TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) RESULT_DIR=$(ECO_CHECKS)/flat \
		$(TIMER) scripts/flat_timing.tcl

check-top-eco-flat-flow:
	TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) RESULT_DIR=$(ECO_CHECKS)/flat_flow \
		TOP_SPEF=$(BUILD)/top_eco/final.spef $(TIMER) scripts/flat_timing.tcl

check-top-eco-scan:
	python3 scripts/scan_shift_sim.py top --netlist $(ECO_TOP_SIGNOFF)/layout/final.v \
		--netlist $(ECO_LANE_SIGNOFF)/layout/final.v --out $(ECO_CHECKS)/scan_top

check-top-eco-xprop: eco-src
	python3 scripts/xprop_check.py top --design-json $(ECO_SRC)/design.json --out $(ECO_CHECKS)/xprop_top

# The top's netlist is 1.0's (sign-off's frozen check holds it to that), so its placed netlist is proved against the
# patched RTL, with the lanes compared at their pins through the ECO'd lane's view and the top synthesis's stages as
# hints, as for 1.0.
check-top-eco-equiv: eco-src $(BUILD)/top/4_place.odb $(BUILD)/lane_eco/bmrx_lane_SS.lib
	@mkdir -p $(BUILD)/top_eco/equiv $(BUILD)/top_eco/logs
	@rm -rf $(BUILD)/top_eco/stages && cp -r $(BUILD)/top/stages $(BUILD)/top_eco/stages
	@echo "top_eco: equivalence"
	@$(call synth_reference,$(top_DESIGN),$(BUILD)/top_eco/equiv/ref.v,$(call rtl_files,$(ECO_SRC)/design.json),$(call slow_libs,$(top_VT)) $(top_eco_EXTRA_LIBS_SS)) \
		> $(BUILD)/top_eco/logs/equiv_ref.log 2>&1 || (tail -20 $(BUILD)/top_eco/logs/equiv_ref.log; exit 1)
	$(call run_layout,top_eco,flow/common/equiv_netlist.tcl,equiv_netlist,EQUIV_SOURCE=$(BUILD)/top/4_place.odb EQUIV_NETLIST=$(BUILD)/top_eco/equiv/net.v)
	@sed -e "s|@TOP@|$(top_DESIGN)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@CLOCKS@|$(call quoted_list,$(top_CLOCKS))|" \
		-e "s|@LIBS@|$(call quoted_list,$(call slow_libs,$(top_VT)) $(abspath $(top_eco_EXTRA_LIBS_SS)))|" \
		$(EQUIV_JOB) > $(BUILD)/top_eco/equiv/job.yaml
	@cd $$(realpath $(BUILD))/top_eco && $(call equiv_run,equiv/job.yaml) > logs/equiv.log 2>&1 || (tail -20 logs/equiv.log; exit 1)
	@tail -3 $(BUILD)/top_eco/logs/equiv.log
