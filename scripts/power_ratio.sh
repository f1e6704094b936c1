#!/usr/bin/env bash
# ==============================================================================
# power_ratio.sh  Idle-to-full standard-cell power ratio on a netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# CHECK_WORK may name another folder for the run
work=${CHECK_WORK:-build/checks/power}
mkdir -p "$work"
limit_pct=15

stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_model=$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# CHECK_LANE_NETLIST and CHECK_TOP_NETLIST may name the netlists. By default
# each is the final one, else the synthesized one.
newest() {
    local results=$1
    local stem
    for stem in 6_final.v 1_2_yosys.v; do
        if [ -f "$results/$stem" ]; then
            echo "$results/$stem"
            return
        fi
    done
}

lane_netlist=${CHECK_LANE_NETLIST:-$(newest build/lane/results/ihp-sg13g2/lane/base)}
top_netlist=${CHECK_TOP_NETLIST:-$(newest build/top/results/ihp-sg13g2/top/base)}
if [ -z "$lane_netlist" ] || [ ! -f "$lane_netlist" ]; then
    echo "FAIL: no lane netlist (${lane_netlist:-none found under build/lane})"
    exit 1
fi

# OpenSTA's SAIF reader takes no slash within a name, so the slashes of
# escaped names become dots in the copies that are simulated and timed.
dotted() {
    python3 -c 'import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"\\\S+", lambda name: name.group(0).replace("/", "."), text))' \
        "$1" "$2"
}

# Without a top netlist the top stays RTL and the figure is the four lanes'
dotted "$lane_netlist" "$work/lane.v"
netlists=("$work/lane.v")
top=levee_lane
scopes=$(printf 'power_dump/levee_tb/dut/u_lane%d ' 0 1 2 3)
echo "lane netlist: $lane_netlist"
if [ -n "$top_netlist" ]; then
    dotted "$top_netlist" "$work/top.v"
    netlists=("$work/top.v" "$work/lane.v")
    top=levee_dre
    scopes=power_dump/levee_tb/dut
    echo "top netlist:  $top_netlist"
fi
echo "measured:     $top at $scopes"

# The RTL of what is not a netlist, without the modules that a netlist keeps
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/top.json"))["files"]))')
rtl_sources=()
for file in "${rtl[@]}"; do
    module=$(basename "$file" .v)
    if [[ $file == rtl/lane/* ]] || [[ $file == rtl/top/* && $top == levee_dre ]]; then
        continue
    fi
    if ! grep -q -E "^module $module[ (]" "${netlists[@]}"; then
        rtl_sources+=("$file")
    fi
done

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/cells.v"

# Only the nets are dumped, and the cells' pins take their nets' activity
# afterwards, which keeps the dump and the build small. The RTL stays traced,
# since Verilator drops the nets of a netlist instantiated in an untraced file.
# Verilator 5.046 leaves the top netlist's own nets out of the dump as well
# (a tenth of the pins, with a shell module or without), and tracing the
# bench stops it in V3Localize; power_window.tcl then fails the window.
cat > "$work/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "$sram_models/*"
tracing_off -file "tb/levee_tb.sv"
tracing_off -file "tb/scan/sg13g2_slgcp_1.v"
tracing_off -file "$work/cells.v"
EOF

verilator --binary --timing -j 4 --timescale 1ns/1ps --trace-saif --trace-underscore -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --top-module power_dump -Mdir "$work/obj" "$work/trace.vlt" \
    tb/levee_tb.sv scripts/power_dump.sv tb/scan/sg13g2_slgcp_1.v "$work/cells.v" "$sram_model" "$sram_core" \
    "${netlists[@]}" "${rtl_sources[@]}" > "$work/verilator.log" 2>&1 || {
    tail -20 "$work/verilator.log"
    echo "FAIL: the bench did not build on the netlist, see $work/verilator.log"
    exit 1
}

# ------------------------------------------------------------------------------
# Workload and windows
# ------------------------------------------------------------------------------

"$work/obj/Vpower_dump" +test=workload > "$work/workload.log" 2>&1 || true
if [ "$(grep -v '^- ' "$work/workload.log" | tail -1)" != "BENCH PASS" ]; then
    grep -E 'ERROR|BENCH' "$work/workload.log" | head -10
    echo "FAIL: the workload does not pass on the netlist, see $work/workload.log"
    exit 1
fi
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$work/workload.log"
}
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "full load: $full_start to $full_end ns"
echo "idle:      $idle_start to $idle_end ns"

"$work/obj/Vpower_dump" +test=workload +saif="$work/full.saif" +from_ns="$full_start" +to_ns="$full_end" \
    > "$work/full.log" 2>&1 &
full_run=$!
"$work/obj/Vpower_dump" +test=workload +saif="$work/idle.saif" +from_ns="$idle_start" +to_ns="$idle_end" \
    > "$work/idle.log" 2>&1
wait "$full_run"

# Cut each dump to its window, and give every cell pin its net's activity
pin_arguments=(--top "$top")
for scope in $scopes; do
    pin_arguments+=(--scope "$scope")
done
for netlist in "${netlists[@]}"; do
    pin_arguments+=(--netlist "$netlist")
done
python3 scripts/saif_pins.py "${pin_arguments[@]}" --from-ns "$full_start" --to-ns "$full_end" \
    "$work/full.saif" "$work/full.pins.saif" > "$work/full.pins.log"
python3 scripts/saif_pins.py "${pin_arguments[@]}" --from-ns "$idle_start" --to-ns "$idle_end" \
    "$work/idle.saif" "$work/idle.pins.saif" > "$work/idle.pins.log"

# ------------------------------------------------------------------------------
# Power at the typical corner
# ------------------------------------------------------------------------------

power() {
    POWER_NETLISTS="${netlists[*]}" POWER_TOP=$top POWER_SCOPES=$scopes \
        POWER_SAIF="$work/$1.pins.saif" POWER_REPORT="$work/$1.power.rpt" \
        sta -no_init -no_splash -exit scripts/power_window.tcl > "$work/$1.sta.log" 2>&1
    grep '^standard-cell power' "$work/$1.sta.log" | awk '{print $3}'
}
full_power=$(power full || true)
idle_power=$(power idle || true)
if [ -z "$full_power" ] || [ -z "$idle_power" ]; then
    echo "FAIL: no power figure, see $work/full.sta.log and $work/idle.sta.log"
    exit 1
fi
for window in full idle; do
    sed -n "s|^power_dump/levee_tb/|$window  |p" "$work/$window.sta.log"
done

awk -v full="$full_power" -v idle="$idle_power" -v limit="$limit_pct" 'BEGIN {
    ratio = 100 * idle / full
    printf "full load  %10.3f mW\n", 1000 * full
    printf "idle       %10.3f mW\n", 1000 * idle
    printf "ratio      %10.1f %% (limit %d %%)\n", ratio, limit
    if (ratio > limit) {
        print "FAIL: idle power above the limit"
        exit 1
    }
}'
