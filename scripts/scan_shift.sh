#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan shift simulation of a level's netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# The level is lane or top. CHECK_LANE_NETLIST and CHECK_TOP_NETLIST may name
# a Verilog netlist or a database in place of the latest stage built, and
# CHECK_SCAN_WORK a folder other than build/checks to hold scan-lane and
# scan-top.
level=${1:-lane}
work=${CHECK_SCAN_WORK:-build/checks}/scan-$level
mkdir -p "$work"

stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

latest() {
    local results=$1
    local stem
    for stem in 6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb; do
        if [ -f "$results/$stem" ]; then
            echo "$results/$stem"
            return
        fi
    done
    echo "FAIL: no placed or routed netlist in $results" >&2
    exit 1
}

# A database is written out as Verilog first
as_verilog() {
    local source=$1
    local target=$2
    if [ -z "$source" ]; then
        exit 1
    fi
    if [ ! -f "$source" ]; then
        echo "FAIL: $source does not exist" >&2
        exit 1
    fi
    case $source in
        *.odb)
            printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$work/write_verilog.tcl"
            openroad -no_init -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1
            ;;
        *)
            cp "$source" "$target"
            ;;
    esac
}

case $level in
    lane)
        lane_source=${CHECK_LANE_NETLIST:-$(latest build/lane/results/ihp-sg13g2/lane/base)}
        as_verilog "$lane_source" "$work/lane.v"
        netlists=("$work/lane.v")
        top=levee_lane
        ;;
    top)
        top_source=${CHECK_TOP_NETLIST:-$(latest ${CHECK_TOP_WORK:-build/top-final}/results/ihp-sg13g2/top/base)}
        lane_source=${CHECK_LANE_NETLIST:-$(latest build/lane/results/ihp-sg13g2/lane/base)}
        as_verilog "$top_source" "$work/top.v"
        as_verilog "$lane_source" "$work/lane.v"
        netlists=("$work/top.v" "$work/lane.v")
        top=levee_dre
        echo "top netlist:  $top_source"
        ;;
    *)
        echo "FAIL: the level is lane or top, not $level" >&2
        exit 1
        ;;
esac
echo "lane netlist: $lane_source"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# A chain holds at most 1,200 flops (specification, section 8.3). A chain over
# that is still simulated.
rm -f "$work/chains.plusargs"
trace_status=0
python3 scripts/scan_trace.py --top "$top" --max-length 1200 \
    --liberty "$stdcell_lib" --liberty "$sram_lib" \
    --plusargs "$work/chains.plusargs" "${netlists[@]}" || trace_status=$?
if [ ! -f "$work/chains.plusargs" ]; then
    exit 1
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# read_liberty leaves the latch-based clock gates out, and the macro is an
# empty shell, since shift mode never reads it.
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $sram_lib; write_verilog -blackboxes -noattr $work/sram.v"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

bench=scan_${level}_tb
verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$work/obj" \
    tb/scan/scan_shift_driver.sv "tb/scan/$bench.sv" tb/scan/sg13g2_slgcp_1.v \
    "$work/cells.v" "$work/sram.v" "${netlists[@]}" > "$work/verilator.log" 2>&1 || {
    tail -20 "$work/verilator.log"
    echo "FAIL: the scan bench did not build, see $work/verilator.log"
    exit 1
}

"$work/obj/V$bench" $(cat "$work/chains.plusargs") 2>&1 | tee "$work/sim.log" | grep -v '^- '
grep -q ' 0 failed$' "$work/sim.log"
exit "$trace_status"
