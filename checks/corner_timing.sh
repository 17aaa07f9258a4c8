#!/usr/bin/env bash
# Timing reports of the tile, the top and the flat hierarchy, per mode and corner.
# Usage: checks/corner_timing.sh TILE_DB TOP_DB TILE_SPEF TOP_SPEF TILE_VIEWS
set -uo pipefail

fail() {
    echo "corner_timing: $*"
    echo "CORNER TIMING FAIL"
    exit 1
}

[ $# -eq 5 ] || fail "usage: checks/corner_timing.sh TILE_DB TOP_DB TILE_SPEF TOP_SPEF TILE_VIEWS"
for file in "$1" "$2" "$3" "$4"; do
    [ -f "$file" ] || fail "missing input '$file'"
done
[ -d "$5" ] || fail "missing tile views '$5'"
tile_db=$(realpath "$1")
top_db=$(realpath "$2")
tile_spef=$(realpath "$3")
top_spef=$(realpath "$4")
views=$(realpath "$5")
out=$(realpath -m "${CORNER_REPORTS:-build/reports/timing}")
table=${CORNER_TABLE:+$(realpath -m "$CORNER_TABLE")}
run=${CORNER_RUN:-}
levels=${CORNER_LEVELS:-tile top flat}
modes=${CORNER_MODES:-func shift}
corners=${CORNER_NAMES:-SS TT FF}
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in openroad sta python3 make timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in checks/export_level.tcl checks/flat_setup.tcl checks/corner_timing.tcl checks/corner_table.py \
    "$FLOW_HOME/platforms/asap7/config.mk"; do
    [ -f "$file" ] || fail "missing $file"
done
for level in $levels; do
    [[ $level =~ ^(tile|top|flat)$ ]] || fail "unknown level '$level'"
    design=cdr_top
    [ "$level" = tile ] && design=cdr_tile
    for mode in $modes; do
        [ -f "constraints/${design}_$mode.sdc" ] || fail "no constraints for $level in mode '$mode'"
    done
done
for corner in $corners; do
    [[ $corner =~ ^(SS|TT|FF)$ ]] || fail "unknown corner '$corner'"
    [ -f "$views/cdr_tile_$corner.lib" ] || fail "missing tile view $views/cdr_tile_$corner.lib"
done
if [ -n "$table" ] && [ -z "$run" ]; then
    fail "a table for the run records needs the run's name (RUN)"
fi

# Cell Liberty of each corner as the platform lists it
# The query runs outside any calling make, whose flags and variables would
# otherwise reach it.
declare -A platform_corner=([SS]=WC [TT]=TC [FF]=BC)
declare -A libs
for corner in $corners; do
    libs[$corner]=$(env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s \
        -f flow/common/asap7.mk -f "$FLOW_HOME/platforms/asap7/config.mk" -f - \
        PLATFORM_DIR="$FLOW_HOME/platforms/asap7" PROJECT_DIR="$PWD" print \
        <<< "print: ; @echo \$(${platform_corner[$corner]}_NLDM_LIB_FILES)")
    [ -n "${libs[$corner]}" ] || fail "the platform lists no $corner Liberty"
    for lib in ${libs[$corner]}; do
        [ -f "$lib" ] || fail "missing $lib"
    done
done

rm -rf "$out/netlists" "$out/logs" "$out"/*_*_*.rpt "$out/corner_timing.rst"
mkdir -p "$out/netlists" "$out/logs"

# Netlists and clock tree state of both levels
# The top's chains run through the tiles, so the tile goes first.
for level in cdr_tile cdr_top; do
    db=$tile_db
    chains=""
    if [ $level = cdr_top ]; then
        db=$top_db
        chains=$out/netlists/cdr_tile.chains
    fi
    LEVEL_DB=$db LEVEL_OUT=$out/netlists TILE_CHAINS=$chains ESTIMATE_SPEF="" CUT_LINK="" \
        timeout 1800 openroad -no_splash -exit -threads 2 checks/export_level.tcl > "$out/logs/export_$level.log" 2>&1 \
        || fail "export of $level from $db failed (see $out/logs/export_$level.log)"
done

# One session for each level, mode and corner, one after another
# The flat hierarchy is read as Verilog with a SPEF for each tile, which is
# done in OpenSTA, and the two levels from their databases in OpenROAD.
failed=()
for level in $levels; do
    tool=openroad
    limit=1800
    if [ "$level" = flat ]; then
        tool=sta
        limit=3600
    fi
    for mode in $modes; do
        for corner in $corners; do
            name=${level}_${mode}_$corner
            log=$out/logs/$name.log
            start=$SECONDS
            TIMING_LEVEL=$level TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_LIBS="${libs[$corner]}" \
                TIMING_NETLISTS=$out/netlists TIMING_REPORT=$out/$name.rpt \
                TILE_DB=$tile_db TOP_DB=$top_db TILE_SPEF=$tile_spef TOP_SPEF=$top_spef TILE_VIEWS=$views \
                timeout $limit $tool -no_splash -exit -threads 2 checks/corner_timing.tcl > "$log" 2>&1
            status=$?
            errors=$(grep -cE '^Error|\[ERROR' "$log")
            mismatches=$(grep -cE '^(Warning|\[WARNING).*\.spef line [0-9]+' "$log")
            if [ $status -ne 0 ] || [ "$errors" -ne 0 ] || [ "$mismatches" -ne 0 ] \
                || ! grep -q "^corner_timing: $level $mode $corner written" "$log"; then
                grep -E '^corner_timing: |^flat: |^Error|\[ERROR' "$log" | head -n 5
                if [ "$mismatches" -ne 0 ]; then
                    echo "corner_timing: $mismatches SPEF lines do not fit the netlist, for example:"
                    grep -E '\.spef line [0-9]+' "$log" | head -n 2
                fi
                echo "corner_timing: $name failed (status $status, see $log)"
                failed+=("$name")
            else
                echo "corner_timing: $name done in $((SECONDS - start)) s"
            fi
        done
    done
done
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of the sessions failed: ${failed[*]}"

# Table
chosen=(--levels "$levels" --modes "$modes" --corners "$corners")
python3 checks/corner_table.py "$out" "${chosen[@]}" ${run:+--run "$run"} || fail "no table from the reports in $out"
if [ -n "$table" ]; then
    python3 checks/corner_table.py "$out" "${chosen[@]}" --run "$run" --out "$table" || fail "no table at $table"
fi
cat "$out/corner_timing.rst"
echo "CORNER TIMING DONE"
