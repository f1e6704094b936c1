#!/usr/bin/env bash
# ==============================================================================
# gate_check.sh  Clock gate enable rules in the RTL bench runs
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# An RTL tree other than this one may be named, to see the monitor fire on a
# scratch copy with an enable held open
root=$(cd "${1:-.}" && pwd)
work=${CHECK_WORK:-build/checks/gate-check}
cores=${CHECK_CORES:-3}
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/run.*.log

# Sources
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/top.json)
sources=()
includes=()
for file in "${files[@]}"; do
    sources+=("$root/$file")
done
for folder in $(printf '%s\n' "${files[@]}" | xargs -n 1 dirname | sort -u); do
    includes+=("-I$root/$folder")
done

# The monitor reads levee_tb.dut's hierarchy, so it is built beside the bench
# here and never in sign-off's bench, whose gate-level and mutant runs have no
# such hierarchy
models=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/scan/sg13g2_slgcp_1.v
)
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "FAIL: model $model is missing"; exit 1; }
done

rm -rf "$work/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module levee_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 3 --output-split-cfuncs 1000 -I. "${includes[@]}" \
    "${models[@]}" "${sources[@]}" tb/levee_tb.sv tb/levee_gate_monitor.sv > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FAIL: the bench did not build, see $work/build.log"
    exit 1
}
make -s -C "$work/obj" -f Vbench.mk -j "$cores" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL: the bench did not compile, see $work/compile.log"
    exit 1
}

# Runs: the design's twelve and the extra bench's ten
mapfile -t runs < <(python3 - <<'PY'
import json, tomllib
runs = json.load(open("designs/top.json"))["bench"]["plusargs"]
for bench in tomllib.load(open("signoff/top.toml", "rb")).get("extra_bench", []):
    runs += bench["plusargs"]
print("\n".join(runs))
PY
)
[ "${#runs[@]}" -eq 22 ] || { echo "FAIL: ${#runs[@]} bench runs found, 22 expected"; exit 1; }

run_one() {
    local plusargs=$1
    local name
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
    timeout 600 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=8.695 > "$work/run.$name.log" 2>&1 || true
    local verdict judged
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.$name.log" | tail -n 1)
    judged=$(grep -m 1 'GATE MONITOR .* cycles judged' "$work/run.$name.log" || true)
    if [ "${verdict%% *}" = BENCH ] && [ "${verdict#BENCH }" = PASS ] && [ -n "$judged" ]; then
        echo "PASS $plusargs: $judged"
    else
        echo "FAIL $plusargs: ${verdict:-no verdict}${judged:+, $judged}"
        grep -m 3 'en_' "$work/run.$name.log" || true
    fi
}
export -f run_one
export work
printf '%s\n' "${runs[@]}" | xargs -P "$cores" -I {} bash -c 'run_one "{}"' | tee "$work/summary.log"

failed=$(grep -c '^FAIL' "$work/summary.log" || true)
echo "gate check: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
