#!/bin/sh
# usage: tools/mutant_equiv.sh LEVEL PATCH OUT [MODE [HARNESS]]
# A harness is a module that wraps the compared module in both designs, with the same sources.
set -e

level=$1
patch=$(realpath "$2")
out=$3
mode=${4:-replace}
harness=${5:+$(realpath "$5")}
root=$(pwd)
threads=${THREADS:-4}
synth_threads=${SYNTH_THREADS:-$threads}
against=${AGAINST:-rtl}

platform=$FLOW_HOME/platforms/asap7
libs=$platform/lib/NLDM
case $level in
    lane)
        top=bmrx_lane
        json=designs/bmrx_lane.json
        sdc=constraints/bmrx_lane.func.sdc
        vts="L"
        clocks="'dsp_clk', 'ring_clk'"
        resets="{dsp_rst_n: 0, ring_rst_n: 0}"
        extra_libs=
        ;;
    top)
        top=heron_bmrx
        json=design.json
        sdc=constraints/heron_bmrx.func.sdc
        vts="L SL"
        clocks="'dsp_clk', 'mac_clk', 'ring_clk', 'scan_clk'"
        resets="{dsp_rst_n: 0, mac_rst_n: 0, ring_rst_n: 0}"
        extra_libs="$libs/fakeram_256x128.lib"
        ;;
    *)
        echo "unknown level $level" >&2
        exit 4
        ;;
esac
case $against in
    rtl|netlist) ;;
    *)
        echo "AGAINST is rtl or netlist, not $against" >&2
        exit 4
        ;;
esac

cell_libs=
for vt in $vts; do
    for group in AO OA SIMPLE; do
        cell_libs="$cell_libs $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz"
    done
    cell_libs="$cell_libs $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
cell_libs="$cell_libs $extra_libs"
cell_lefs=
for vt in $vts; do
    cell_lefs="$cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
quoted_libs=$(for lib in $cell_libs; do printf "'%s', " $lib; done | sed 's/, $//')
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $json)

# SCOPE names a module below the level's top to compare alone, with its clocks, resets and constants
design_top=${SCOPE:-$top}
design_files=$files
clocks=${SCOPE_CLOCKS:-$clocks}
resets=${SCOPE_RESETS:-$resets}
constants=${SCOPE_CONSTANTS:-"{scan_en: 0}"}
if [ -n "$harness" ]; then
    design_top=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$harness" | head -1)
    design_files="$files $harness"
fi
remove_port="--remove-port scan_out"
if [ -n "$SCOPE" ]; then
    remove_port=
fi

# $1 folder that holds a copy of the sources in rtl/, $2 the choices of a run to follow; the project's synthesis
# script writes 1_synth.v and stages/
synthesize() {
    (cd "$1/rtl" && DESIGN_TOP=$design_top SYNTH_OUT="$1" SYNTH_REPORTS="$1/logs" SYNTH_LIKE="$2" THREADS=$synth_threads \
        SYNTH_FILES="$files $harness" SYNTH_SDC="$root/$sdc" SYNTH_LIBS="$cell_libs" \
        SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN* ICG* DHL* DLL* SDF*" \
        TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef CELL_LEFS="$cell_lefs" PLATFORM_RC=$platform/setRC.tcl \
        gatesyn "$root/tools/mutant_synth.tcl") > "$1/logs/synth.log" 2>&1
}

# the RTL ties the scan outputs low, so the check leaves them out of both
strip_scan() {
    python3 - "$1" "$2" $design_top <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module " + sys.argv[3] + "(")
head = text.index(");", start)
ports = re.sub(r",\s*scan_out\b", "", text[start:head])
body = re.sub(r"\boutput (\[[0-9:]+\] )?scan_out;", r"wire \1scan_out;", text[head:], count=1)
open(sys.argv[2], "w").write(text[:start] + ports + body)
END
}

reference() {
    gatesyn ref --top $design_top $remove_port $(for lib in $cell_libs; do echo --lib $lib; done) \
        -o "$1" $design_files > "$2" 2>&1
}

# against the netlist: the sources as they stand through the same script, first proved against their own reference
# with synthesis's stages as hints; BASE names a folder that several mutants of one scope share
if [ "$against" = netlist ]; then
    base=${BASE:-$out-base}
    # mutants that share a base wait while the first one builds it
    while ! mkdir "$base.lock" 2>/dev/null; do
        sleep 10
    done
    trap 'rmdir "$base.lock"' EXIT
    if [ ! -f "$base/equiv/net.v" ]; then
        rm -rf "$base"
        mkdir -p "$base/rtl" "$base/equiv" "$base/logs"
        base=$(realpath "$base")
        tar cf - $files | tar xf - -C "$base/rtl"
        reference "$base/equiv/ref.v" "$base/logs/ref.log"
        synthesize "$base"
        strip_scan "$base/1_synth.v" "$base/equiv/net.v"
    fi
    base=$(realpath "$base")
    if [ ! -f "$base/logs/equiv.passed" ]; then
        {
            echo "input_paths:"
            echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"
            echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"
            echo "verilog_design1_top: '$design_top'"
            echo "verilog_design2_top: '$design_top'"
            echo "liberty_files: [$quoted_libs]"
            echo "mode: replace"
            echo "golden_x: free"
            echo "coarse_cells: true"
            echo "clock: [$clocks]"
            if [ "$constants" != none ]; then
                echo "constants: $constants"
            fi
            echo "control_rule: off"
            echo "hints: ['stages']"
            echo "threads: $threads"
            echo "budget_wall_s: 1800"
        } > "$base/job.yaml"
        set +e
        (cd "$base" && eqcheck --config job.yaml > logs/equiv.log 2>&1)
        status=$?
        set -e
        echo "synthesized design against the RTL:"
        grep -h 'Verdict' "$base/logs/equiv.log" | tail -1
        if [ $status -ne 0 ]; then
            echo "exit $status"
            exit $status
        fi
        touch "$base/logs/equiv.passed"
    fi
    rmdir "$base.lock"
    trap - EXIT
fi

# with REUSE set, a folder that holds both designs goes straight to the checker with the new mode
if [ -z "$REUSE" ] || [ ! -f "$out/equiv/net.v" ]; then
    # the checker refuses links and inputs in its own folder
    rm -rf "$out"
    mkdir -p "$out/rtl" "$out/equiv" "$out/logs"
    out=$(realpath "$out")
    tar cf - $files | tar xf - -C "$out/rtl"
    (cd "$out/rtl" && patch -p1 --quiet < "$patch")
    if [ "$against" = rtl ]; then
        reference "$out/equiv/ref.v" "$out/logs/ref.log"
    fi
    # LIKE builds the mutant as the base was built, so that the two netlists part only where the text does
    like=
    if [ "$against" = netlist ] && [ -n "$LIKE" ]; then
        like=$base/logs/synth_choices.txt
    fi
    synthesize "$out" "$like"
    strip_scan "$out/1_synth.v" "$out/equiv/net.v"
fi
out=$(realpath "$out")
if [ "$against" = netlist ]; then
    cp "$base/equiv/net.v" "$out/equiv/gold.v"
fi

# DIRECTION=design makes the unmutated netlist the candidate, for a claim the other way round
if [ "$against" = rtl ]; then
    golden="['equiv/ref.v', 'equiv/ref.v.boxes']"
    candidate="['equiv/net.v', 'equiv/ref.v.boxes']"
elif [ "${DIRECTION:-mutant}" = design ]; then
    golden="'equiv/net.v'"
    candidate="'equiv/gold.v'"
else
    golden="'equiv/gold.v'"
    candidate="'equiv/net.v'"
fi
{
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$design_top'"
    echo "verilog_design2_top: '$design_top'"
    echo "liberty_files: [$quoted_libs]"
    echo "mode: $mode"
    if [ "$against" = rtl ]; then
        echo "golden_x: free"
        echo "coarse_cells: true"
    fi
    echo "clock: [$clocks]"
    if [ "$constants" != none ]; then
        echo "constants: $constants"
    fi
    echo "control_rule: off"
    if [ "$mode" != settled ]; then
        echo "reset: $resets"
        echo "reset_cycles: 4"
    fi
    # registers that no reset sets may be taken as any value that the golden could hold after the reset
    if [ -n "$UNSET" ]; then
        echo "unset_registers: $UNSET"
    fi
    if [ "$against" = rtl ]; then
        echo "hints: ['stages']"
    fi
    # JOB_KEYS holds further lines of the job, such as clock_gates: as_enables
    if [ -n "$JOB_KEYS" ]; then
        printf '%s\n' "$JOB_KEYS"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: ${BUDGET:-1800}"
} > "$out/job.yaml"

cd "$out"
set +e
eqcheck --config job.yaml > logs/equiv.log 2>&1
status=$?
tail -4 logs/equiv.log
echo "exit $status"
exit $status
