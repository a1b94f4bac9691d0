#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/checks
out=build/checks/selftest
mkdir -p "$out"

# a Tcl session with OpenROAD's timing commands that runs a script and exits; the router's serves as well
tcl_session=${TCL_SESSION:-sta -no_init -no_splash -exit}

passed=0
failed=0

expect() {
    local wanted=$1 pattern=$2 name=$3
    shift 3
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    local verdict
    verdict=$(grep -E '^CHECK (PASS|FAIL) ' "$log" | tail -1)
    if [ "$wanted" = pass ] && [ $code -eq 0 ] && [[ $verdict == "CHECK PASS"* ]]; then
        echo "ok    $name passes"
        passed=$((passed + 1))
    elif [ "$wanted" = fail ] && [ $code -ne 0 ] && [[ $verdict == "CHECK FAIL"* ]] && grep -q -- "$pattern" "$log"; then
        echo "ok    $name fails: ${verdict#CHECK FAIL }"
        passed=$((passed + 1))
    else
        echo "WRONG $name should $wanted (exit $code, ${verdict:-no verdict}); see $log"
        failed=$((failed + 1))
    fi
}

# floorplan and scan targets of a placed layout
floorplan="python3 scripts/check_floorplan.py"
layers=$cases/floorplan/layers_good.mk
top_lef="--lef $cases/floorplan/bmrx_lane.lef"
expect pass "" floorplan_lane_good $floorplan lane --def $cases/floorplan/lane_good.def --makefile $layers
expect fail "utilization" floorplan_lane_utilization \
    $floorplan lane --def $cases/floorplan/lane_bad_utilization.def --makefile $layers
expect fail "pin busy on the south" floorplan_lane_pin_side \
    $floorplan lane --def $cases/floorplan/lane_bad_pin_side.def --makefile $layers
expect fail "synchronizer first stage" floorplan_lane_chain_end \
    $floorplan lane --def $cases/floorplan/lane_bad_chain_end.def --makefile $layers
expect fail "without a lock-up latch" floorplan_lane_lockup \
    $floorplan lane --def $cases/floorplan/lane_bad_lockup.def --makefile $layers
expect fail "flow routes signal nets on M2-M6" floorplan_lane_layers \
    $floorplan lane --def $cases/floorplan/lane_good.def --makefile $cases/floorplan/layers_bad.mk
expect fail "cannot run" floorplan_lane_missing $floorplan lane --def $out/none.def --makefile $layers
expect pass "" floorplan_top_good $floorplan top --def $cases/floorplan/top_good.def $top_lef --makefile $layers
expect fail "u_ram is E" floorplan_top_orientation \
    $floorplan top --def $cases/floorplan/top_bad_orientation.def $top_lef --makefile $layers
expect fail "inside the keep-out" floorplan_top_keepout \
    $floorplan top --def $cases/floorplan/top_bad_keepout.def $top_lef --makefile $layers
expect fail "channel widths" floorplan_top_channel \
    $floorplan top --def $cases/floorplan/top_bad_channel.def $top_lef --makefile $layers
expect fail "pin gnt_valid" floorplan_top_pins \
    $floorplan top --def $cases/floorplan/top_bad_pins.def $top_lef --makefile $layers
expect fail "does not pass straight through" floorplan_top_lane_chain \
    $floorplan top --def $cases/floorplan/top_bad_lane_chain.def $top_lef --makefile $layers

# scan shift simulation
scan="python3 scripts/scan_shift_sim.py lane"
expect pass "" scan_good $scan --netlist $cases/scan/lane_good.v --out $out/scan_good
expect fail "bits out" scan_stuck_enable $scan --netlist $cases/scan/lane_bad.v --out $out/scan_bad
expect fail "captured x" scan_head_enable_high $scan --netlist $cases/scan/lane_bad_capture.v --out $out/scan_bad_capture
expect fail "cannot run" scan_missing $scan --netlist $out/none.v --out $out/scan_missing

# outputs into another domain's synchronizer
ports="python3 scripts/check_port_driver.py"
expect pass "" ports_good $ports --netlist $cases/ports/lane_good.v
expect fail "driven by a logic cell" ports_or_gate $ports --netlist $cases/ports/lane_bad.v
expect fail "cannot run" ports_missing $ports --netlist $out/none.v

# slot bench on a wider lane
expect fail "cannot run" bench_wide_missing python3 scripts/bench_wide.py --source $out/none --out $out/bench_wide

# four-state simulation out of reset
xprop="python3 scripts/xprop_check.py lane"
expect pass "" xprop_good $xprop --design-json $cases/xprop/good.json --out $out/xprop_good
expect fail "busy unknown" xprop_unreset $xprop --design-json $cases/xprop/bad.json --out $out/xprop_bad
expect fail "cannot run" xprop_missing $xprop --design-json $out/none.json --out $out/xprop_missing

# clock insertion, skew, lane pin spread and SLVT share; the lane's good run feeds the top's
clock() {
    env RESULT_DIR=$out/clock SPEF=none SDC=$cases/clock/$1.sdc LEVEL=$1 NETLIST=$2 \
        LANE_LIB=$cases/clock/bmrx_lane.lib LANE_LEF=$cases/clock/bmrx_lane.lef $tcl_session scripts/clock_report.tcl
}
expect fail "lane skew" clock_lane_skew clock lane $cases/clock/lane_bad.v
expect fail "missing" clock_lane_missing clock lane $out/none.v
expect pass "" clock_lane_good clock lane $cases/clock/lane_good.v
expect pass "" clock_top_good clock top $cases/clock/top_good.v
expect fail "lane pin spread" clock_top_spread clock top $cases/clock/top_bad.v

# flat timing across the lane boundary
flat() {
    env RESULT_DIR=$out/flat_$1 SDC_DIR=$cases/flat MODES=func CORNERS=SS SEQ_LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM \
        TOP_NETLIST=$2 LANE_NETLIST=$cases/flat/lane.v TOP_SPEF=$3 LANE_SPEF=$cases/flat/lane.spef \
        $tcl_session scripts/flat_timing.tcl
}
expect pass "" flat_good flat good $cases/flat/top_good.v $cases/flat/top_good.spef
expect fail "setup WNS" flat_long_path flat bad $cases/flat/top_bad.v $cases/flat/top_bad.spef
expect fail "missing" flat_missing flat missing $cases/flat/top_good.v $out/none.spef
expect fail "reached by no clock" flat_unclocked flat unclocked $cases/flat/top_unclocked.v $cases/flat/top_good.spef

# hand-off views: abstract against timing view, GDS extent, lane merged into the top
views_cases=tests/cases/views
views="python3 scripts/check_views.py"
lane_abstract="--lef $views_cases/lane.lef"
top_abstract="--lef $views_cases/top.lef --lib SS=$views_cases/top.lib --lane-gds $out/views/lane_good.gds"
python3 $views_cases/gds_cases.py $out/views > $out/views_gds.log 2>&1
expect pass "" views_lane_good $views lane $lane_abstract --lib SS=$views_cases/lane.lib --gds $out/views/lane_good.gds
expect fail "busy is output in the abstract, input" views_lane_direction \
    $views lane $lane_abstract --lib SS=$views_cases/lane_bad_direction.lib --no-gds
expect fail "2 bits \[1:0\] in the abstract, 3 bits" views_lane_bus \
    $views lane $lane_abstract --lib SS=$views_cases/lane_bad_bus.lib --no-gds
expect fail "cell area 31.671" views_lane_area $views lane $lane_abstract --lib SS=$views_cases/lane_bad_area.lib --no-gds
expect fail "outside the abstract's outline" views_lane_extent \
    $views lane $lane_abstract --lib SS=$views_cases/lane.lib --gds $out/views/lane_bad_extent.gds
expect fail "cannot run" views_lane_missing $views lane $lane_abstract --lib SS=$out/none.lib --no-gds
expect pass "" views_top_good $views top $top_abstract --gds $out/views/top_good.gds
expect fail "has 0 shapes" views_top_unmerged $views top $top_abstract --gds $out/views/top_bad_unmerged.gds

echo
if [ $failed -ne 0 ]; then
    echo "SELFTEST FAIL: $failed of $((passed + failed)) cases wrong"
    exit 1
fi
echo "SELFTEST PASS: $passed cases"
