# continuous integration: the sources, benches, coverage and mutants of both levels, the lane through global placement
# with its gate and equivalence, early sign-off of both levels, and the floorplan and scan checks
CI_OUT := $(BUILD)/ci
CI_SOURCE_CHECKS := lock,design,bench,coverage,mutants

# thread budget: three steps at once, the top's source checks at 8 jobs and every other step at 3 threads, which is
# 14 threads on CI's 15 cores. The top's mutants set the length of the run, so they get the most jobs. The layout does
# not depend on THREADS (the lane through its abstracts and the top's netlist are the same at 1, 3 and 8 threads).
CI_STEPS := 3
CI_TOP_JOBS := 8
CI_THREADS := 3

.PHONY: ci ci-run ci-sources ci-sources-lane ci-sources-top ci-gate ci-gate-selftest ci-early ci-early-lane \
	ci-early-top ci-checks ci-floorplan ci-selftest ci-bench-wide checks checks-lane checks-top

# every step runs, and each step's output is printed whole when it ends
ci:
	@$(MAKE) --no-print-directory -j $(CI_STEPS) --keep-going --output-sync=target THREADS=$(CI_THREADS) ci-run

# the top's source checks are the longest step, so they start first
ci-run: ci-sources-top ci-place ci-sources-lane ci-gate ci-gate-selftest ci-early ci-checks

ci-sources: ci-sources-lane ci-sources-top

ci-sources-top:
	signoff run signoff/heron_bmrx.toml --only $(CI_SOURCE_CHECKS) -j $(CI_TOP_JOBS) --out $(CI_OUT)/top

ci-sources-lane:
	signoff run signoff/bmrx_lane.toml --only $(CI_SOURCE_CHECKS) -j $(THREADS) --out $(CI_OUT)/lane

# the placed lane must have no unconstrained endpoint, no constraint that matches nothing, no illegal cell or macro and no open supply
ci-gate: lane-place
	$(call run_layout,lane,scripts/ci_place_gate.tcl,ci_gate)
	@! grep -E '\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(BUILD)/lane/logs/ci_gate.log
	@grep -q 'CHECK PASS place_gate' $(BUILD)/lane/logs/ci_gate.log

# the gate must refuse a placement timed by constraints without port delays and with a name that matches nothing;
# it waits for the gate because both write the same grid reports
ci-gate-selftest: lane-place ci-gate
	@if $(call level_env,lane) SDC=tests/checks/gate/unconstrained.sdc $(PNR) scripts/ci_place_gate.tcl > $(BUILD)/lane/logs/ci_gate_bad.log 2>&1 \
		&& ! grep -qE '\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(BUILD)/lane/logs/ci_gate_bad.log; then \
		echo "CHECK FAIL place_gate self-test: the bad constraints passed"; exit 1; \
	else echo "CHECK PASS place_gate self-test: the bad constraints were refused"; fi

ci-early: ci-early-lane ci-early-top

ci-early-lane: lane-place
	signoff run signoff/bmrx_lane.toml --early $(BUILD)/lane/4_place.def -j $(THREADS) --out $(CI_OUT)/lane-early

ci-early-top: top-synth
	signoff run signoff/heron_bmrx.toml --early $(BUILD)/top/1_synth.v -j $(THREADS) --out $(CI_OUT)/top-early

ci-checks: ci-floorplan ci-selftest ci-bench-wide

ci-floorplan: lane-place
	python3 scripts/check_floorplan.py lane

ci-selftest:
	bash scripts/selftest.sh

# the slot bench and the reset bench's exact slots on a lane and cases with six equalizer taps, where a training cut
# shows the LMS loop check's state and the model's six-tap slots the LMS updates; sign-off builds the benches with the
# lane's default of three
ci-bench-wide:
	python3 scripts/bench_wide.py --taps 6

# the project's own measurements on the signed-off layouts, each a target of its own so that make -k runs them all;
# the lane's clock figures come first because the top's clock script reads them
LANE_CHECKS := check-lane-floorplan check-lane-clock check-lane-scan check-lane-xprop check-lane-equiv check-lane-ports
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

# cfg_pending feeds the top's synchronizer, so a register must drive it, in the synthesized and the final netlist
check-lane-ports:
	python3 scripts/check_port_driver.py

# the placed netlist against the RTL with scan_en held low, the SRAMs and the hardened lanes compared at their pins,
# in its two steps, and each step seen to find a difference in a copy with one gate changed
check-lane-equiv: lane-equiv lane-equiv-selftest
check-top-equiv: top-equiv top-equiv-selftest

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
