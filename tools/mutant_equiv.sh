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

# with REUSE set, a folder that holds both designs goes straight to the checker with the new mode
if [ -z "$REUSE" ] || [ ! -f "$out/equiv/net.v" ]; then
    # the checker refuses links and inputs in its own folder
    rm -rf "$out"
    mkdir -p "$out/rtl" "$out/equiv" "$out/logs"
    out=$(realpath "$out")
    tar cf - $files | tar xf - -C "$out/rtl"
    (cd "$out/rtl" && patch -p1 --quiet < "$patch")

    # reference of the RTL as it stands
    remove_port="--remove-port scan_out"
    if [ -n "$SCOPE" ]; then
        remove_port=
    fi
    gatesyn ref --top $design_top $remove_port $(for lib in $cell_libs; do echo --lib $lib; done) \
        -o "$out/equiv/ref.v" $design_files > "$out/logs/ref.log" 2>&1

    # candidate: the patched copy through the project's synthesis script
    (cd "$out/rtl" && DESIGN_TOP=$design_top SYNTH_OUT="$out" SYNTH_REPORTS="$out/logs" THREADS=$threads \
        SYNTH_FILES="$files $harness" SYNTH_SDC="$root/$sdc" SYNTH_LIBS="$cell_libs" \
        SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN* ICG* DHL* DLL* SDF*" \
        TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef CELL_LEFS="$cell_lefs" PLATFORM_RC=$platform/setRC.tcl \
        gatesyn "$root/tools/synth.tcl") > "$out/logs/synth.log" 2>&1

    # the RTL ties the scan outputs low, so the check leaves them out of both
    python3 - "$out/1_synth.v" "$out/equiv/net.v" $design_top <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module " + sys.argv[3] + "(")
head = text.index(");", start)
ports = re.sub(r",\s*scan_out\b", "", text[start:head])
body = re.sub(r"\boutput (\[[0-9:]+\] )?scan_out;", r"wire \1scan_out;", text[head:], count=1)
open(sys.argv[2], "w").write(text[:start] + ports + body)
END
fi
out=$(realpath "$out")

quoted_libs=$(for lib in $cell_libs; do printf "'%s', " $lib; done | sed 's/, $//')
{
    echo "input_paths:"
    echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"
    echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"
    echo "verilog_design1_top: '$design_top'"
    echo "verilog_design2_top: '$design_top'"
    echo "liberty_files: [$quoted_libs]"
    echo "mode: $mode"
    echo "golden_x: free"
    echo "coarse_cells: true"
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
    echo "hints: ['stages']"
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
