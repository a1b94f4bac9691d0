# continuous integration: sources, benches, coverage and mutants (the RTL is frozen at 407714a), the lane through global placement, early sign-off and the project's checks
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-sources ci-gate ci-gate-selftest ci-early ci-checks checks checks-lane checks-top

ci: ci-sources ci-place ci-gate ci-gate-selftest ci-early ci-checks

ci-sources:
	signoff run signoff/bmrx_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/lane
	signoff run signoff/heron_bmrx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/top

# the placed lane must have no unconstrained endpoint, no constraint that matches nothing, no illegal cell or macro and no open supply
ci-gate: lane-place
	$(call run_layout,lane,scripts/ci_place_gate.tcl,ci_gate)
	@! grep -E '\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(BUILD)/lane/logs/ci_gate.log
	@grep -q 'CHECK PASS place_gate' $(BUILD)/lane/logs/ci_gate.log

ci-early: lane-place top-synth
	signoff run signoff/bmrx_lane.toml --early $(BUILD)/lane/4_place.def --out $(CI_OUT)/lane-early
	signoff run signoff/heron_bmrx.toml --early $(BUILD)/top/1_synth.v --out $(CI_OUT)/top-early

ci-checks: lane-place
	python3 scripts/check_floorplan.py lane
	bash scripts/selftest.sh

# the gate must refuse a placement timed by constraints without port delays and with a name that matches nothing
ci-gate-selftest: lane-place
	@if $(call level_env,lane) SDC=tests/checks/gate/unconstrained.sdc $(PNR) scripts/ci_place_gate.tcl > $(BUILD)/lane/logs/ci_gate_bad.log 2>&1 \
		&& ! grep -qE '\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(BUILD)/lane/logs/ci_gate_bad.log; then \
		echo "CHECK FAIL place_gate self-test: the bad constraints passed"; exit 1; \
	else echo "CHECK PASS place_gate self-test: the bad constraints were refused"; fi

# the project's own measurements on the signed-off layouts, each a target of its own so that make -k runs them all;
# the lane's clock figures come first because the top's clock script reads them
LANE_CHECKS := check-lane-floorplan check-lane-clock check-lane-scan check-lane-xprop check-lane-equiv
TOP_CHECKS := check-top-floorplan check-top-clock check-top-clock-flow check-top-flat check-top-flat-flow \
	check-top-scan check-top-xprop check-top-equiv
.PHONY: $(LANE_CHECKS) $(TOP_CHECKS)

checks: checks-lane checks-top
checks-lane: $(LANE_CHECKS)
checks-top: $(TOP_CHECKS)

check-lane-floorplan:
	python3 scripts/check_floorplan.py lane

check-lane-clock:
	LEVEL=lane sta -no_init -no_splash -exit scripts/clock_report.tcl

check-lane-scan:
	python3 scripts/scan_shift_sim.py lane

check-lane-xprop:
	python3 scripts/xprop_check.py lane

# the placed netlist against the RTL with scan_en held low, the SRAMs and the hardened lanes compared at their pins
check-lane-equiv: lane-equiv
check-top-equiv: top-equiv

check-top-floorplan:
	python3 scripts/check_floorplan.py top

# the top's clock figures and flat timing twice: on sign-off's extraction, which reads the trunk's 0.16 um wires at
# the default width, and on the flow's extraction of the router's own database, which keeps their width
check-top-clock: check-lane-clock
	LEVEL=top sta -no_init -no_splash -exit scripts/clock_report.tcl

check-top-clock-flow:
	LEVEL=lane RESULT_DIR=$(BUILD)/checks/clock_flow sta -no_init -no_splash -exit scripts/clock_report.tcl
	LEVEL=top RESULT_DIR=$(BUILD)/checks/clock_flow SPEF=$(BUILD)/top/final.spef sta -no_init -no_splash -exit scripts/clock_report.tcl

check-top-flat:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-top-flat-flow:
	RESULT_DIR=$(BUILD)/checks/flat_flow TOP_SPEF=$(BUILD)/top/final.spef sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-top-scan:
	python3 scripts/scan_shift_sim.py top

check-top-xprop:
	python3 scripts/xprop_check.py top
