#!/usr/bin/env bash
# ==============================================================================
# handoff_views.sh  Hand-off folder of one level, read back
# ==============================================================================

# Usage: handoff_views.sh LEVEL DESIGN CONFIG FINAL_RESULTS WORK_HOME OUT
# FINAL_RESULTS holds the level's 6_final database and GDS, and the flow's
# results under WORK_HOME its LEF and Liberty views. HANDOFF_FLOW_ARGS passes
# overrides to the flow's make when the level's settings are read, and
# HANDOFF_THREADS caps the threads of each tool (4).

set -u -o pipefail

level=$1
design=$2
config=$3
final=$4
work=$5
out=$6

corners="slow typ fast"
threads=${HANDOFF_THREADS:-4}
views=$work/results/ihp-sg13g2/$level/base
logs=$work/readback
staging=$out.new
flow="make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$config WORK_HOME=$work ${HANDOFF_FLOW_ARGS:-}"

fail() {
    echo "handoff-$level: $*" >&2
    rm -rf "$staging"
    exit 1
}

setting() {
    $flow "print-$1" | sed -n "s/^$1: //p"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

for file in "$final/6_final.odb" "$final/6_final.gds" "$views/$design.lef" \
            "$views/${design}_slow.lib" "$views/${design}_typ.lib" "$views/${design}_fast.lib"; do
    [ -s "$file" ] || fail "$file is missing"
done

rm -rf "$staging" "$logs"
mkdir -p "$staging" "$logs"

cp "$final/6_final.gds" "$staging/$design.gds"
cp "$views/$design.lef" "$staging/$design.lef"
for corner in $corners; do
    cp "$views/${design}_$corner.lib" "$staging/${design}_$corner.lib"
done

# One SDC a mode, the files of signoff's [[mode]] table in their order
modes=$(python3 -c "import tomllib; [print(m['name'], *m['sdc']) for m in tomllib.load(open('signoff/$level.toml', 'rb'))['mode']]") ||
    fail "no modes in signoff/$level.toml"
while read -r mode files; do
    for file in $files; do
        [ -s "$file" ] || fail "$file of mode $mode is missing"
        cat "$file"
    done > "$staging/${design}_$mode.sdc"
done <<< "$modes"

# Sign-off's parasitics where its run is newer than the database, else the
# flow's own extraction for every corner
signoff_spef() {
    local spef
    local runs=build/signoff/$level
    [ "$level" = top ] && runs=${CHECK_TOP_SIGNOFF:-build/signoff/top}
    spef=$(ls $runs/parasitics/${1}_*.spef 2>/dev/null | head -n 1)
    [ -n "$spef" ] && [ "$spef" -nt "$final/6_final.odb" ] && echo "$spef"
}
extracted=
rules=
for corner in $corners; do
    [ -n "$(signoff_spef $corner)" ] || extracted=$logs/extracted.spef
done
[ -z "$extracted" ] || rules=$(setting RCX_RULES)

# The netlist is written from the database, because the flow's 6_final.v
# lacks the antenna diodes that the parasitics connect
echo "handoff-$level: netlist ${extracted:+and parasitics }of $final/6_final.odb"
HANDOFF_ODB=$final/6_final.odb HANDOFF_NETLIST=$staging/$design.v HANDOFF_SPEF=$extracted HANDOFF_RCX_RULES=$rules \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/handoff_spef.tcl > "$logs/database.log" 2>&1 ||
    fail "netlist or extraction failed, see $logs/database.log"

for corner in $corners; do
    spef=$(signoff_spef $corner)
    if [ -n "$spef" ]; then
        echo "handoff-$level: $corner parasitics from $spef"
        cp "$spef" "$staging/${design}_$corner.spef"
    else
        cp "$extracted" "$staging/${design}_$corner.spef"
    fi
done

# ------------------------------------------------------------------------------
# Readback
# ------------------------------------------------------------------------------

readback() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    grep '^READBACK' "$logs/$name.log" | tee -a "$logs/readback.txt"
    [ $status -eq 0 ] || fail "readback $name failed (exit $status), see $logs/$name.log"
}

HANDOFF_LEFS="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS) $staging/$design.lef" \
HANDOFF_NETLIST=$staging/$design.v HANDOFF_DESIGN=$design \
    readback link openroad -no_init -no_splash -exit -threads "$threads" scripts/handoff_link.tcl

# Every corner in the functional mode, and the shift mode at the slow corner
for run in func:slow func:typ func:fast shift:slow; do
    mode=${run%:*}
    corner=${run#*:}
    libs=$(setting "$(echo "$corner" | tr a-z A-Z)_LIB_FILES")
    HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_DESIGN=$design HANDOFF_NETLIST=$staging/$design.v \
    HANDOFF_VIEW_LIB=$staging/${design}_$corner.lib HANDOFF_LIBS=$libs \
    HANDOFF_SPEF=$staging/${design}_$corner.spef HANDOFF_SDC="$(grep "^$mode " <<< "$modes" | cut -d' ' -f2-)" \
    HANDOFF_REPORT=$logs/sta-$mode-$corner \
        readback "sta-$mode-$corner" sta -no_init -no_splash -exit scripts/handoff_sta.tcl

    # An SDC or SPEF that names objects the netlist lacks belongs to another
    # layout. The SPEF reader only warns, and drops the resistors of a missing
    # pin, which also cuts off the loads beyond it.
    unknown=$(grep -cE '^Warning [0-9]+: \S+\.sdc line [0-9]+, .* not found' "$logs/sta-$mode-$corner.log")
    [ "$unknown" -eq 0 ] ||
        fail "the $mode SDC names $unknown objects that $design.v lacks, see $logs/sta-$mode-$corner.log"
    unknown=$(grep -cE '^Warning [0-9]+: \S+\.spef line [0-9]+, .* not found' "$logs/sta-$mode-$corner.log")
    [ "$unknown" -eq 0 ] ||
        fail "the $corner SPEF names $unknown objects that $design.v lacks, see $logs/sta-$mode-$corner.log"
done

read -r width height < <(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' "$staging/$design.lef" | head -n 1)
readback gds klayout -b -r scripts/handoff_gds.py -rd gds="$staging/$design.gds" -rd design="$design" \
    -rd width="$width" -rd height="$height"

# ------------------------------------------------------------------------------
# Folder
# ------------------------------------------------------------------------------

cp "$logs/readback.txt" "$staging/readback.txt"
(cd "$staging" && sha256sum $(ls | grep -v '^manifest.txt$') > manifest.txt)
rm -rf "$out"
mv "$staging" "$out"
echo "handoff-$level: $out written, every view read back"
ls -l "$out"
