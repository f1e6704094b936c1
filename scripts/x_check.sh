#!/usr/bin/env bash
# ==============================================================================
# x_check.sh  Four-state reset check of levee_dre in Icarus
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# The design's files come from its description, by default designs/top.json
design=${1:-designs/top.json}
work=build/checks/x-check
mkdir -p "$work"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$work/x_check.vvp" \
    scripts/x_check_tb.sv "${sources[@]}" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cell_models" > "$work/iverilog.log" 2>&1 || {
    tail -20 "$work/iverilog.log"
    echo "FAIL: the bench did not build, see $work/iverilog.log"
    exit 1
}

vvp -n "$work/x_check.vvp" | tee "$work/sim.log"
grep -q ' 0 failed$' "$work/sim.log"
