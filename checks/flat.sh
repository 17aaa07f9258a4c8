#!/usr/bin/env bash
# Flat timing, or clock arrival, of cdr_top with the tile netlist in its sixteen places.
# Usage: checks/flat.sh [--views DIR] [--table FILE] timing|shift|clock TILE_DB TOP_DB [TILE_SPEF TOP_SPEF]
# timing and shift also time the top through the tile's views (build/cdr_tile/views
# unless given) and write the comparison to FILE (views_MODE.rst beside the logs).
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: checks/flat.sh [--views DIR] [--table FILE] timing|shift|clock TILE_DB TOP_DB [TILE_SPEF TOP_SPEF]"
views=build/cdr_tile/views
table=""
while [ $# -gt 0 ]; do
    case "$1" in
        --views) views=${2:-}; shift 2 ;;
        --table) table=${2:-}; shift 2 ;;
        *) break ;;
    esac
done

what=${1:-}
case "$what" in
    timing) name=flat_timing; script=checks/flat_timing.tcl; mode=func; corners=${FLAT_CORNERS:-"SS TT FF"} ;;
    shift) name=flat_shift; script=checks/flat_timing.tcl; mode=shift; corners=${FLAT_CORNERS:-"SS FF"} ;;
    clock) name=clock_tree; script=checks/clock_tree.tcl; mode=func; corners="SS FF TT" ;;
    *) echo "$usage"; exit 2 ;;
esac

fail() {
    echo "$name: $*"
    echo "CHECK $name FAIL"
    exit 1
}

tile_db=${2:-}
top_db=${3:-}
tile_spef=${4:-}
top_spef=${5:-}
for file in "$tile_db" "$top_db" $tile_spef $top_spef; do
    [ -f "$file" ] || fail "missing input '$file'"
done
if { [ -n "$tile_spef" ] && [ -z "$top_spef" ]; } || { [ -z "$tile_spef" ] && [ -n "$top_spef" ]; }; then
    fail "give the SPEF of both levels or of neither"
fi
for tool in openroad sta python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The tile's view of each corner, read by the top as its sign-off reads it
if [ "$what" != clock ]; then
    prefix=cdr_tile_
    [ "$mode" = func ] || prefix=cdr_tile_${mode}_
    for corner in $corners; do
        [ -f "$views/$prefix$corner.lib" ] || fail "missing view $views/$prefix$corner.lib"
    done
fi

out=${FLAT_OUT:-build/checks/flat}
table=${table:-$out/views_$mode.rst}
netlists=$out/netlists
mkdir -p "$netlists"

# Netlists, chains, clock tree state and, before routing, estimated parasitics
# The export is kept while its databases and the choice of parasitics are unchanged.
inputs="$(stat -c '%n %Y %s' "$tile_db" "$top_db" $tile_spef $top_spef) ${tile_spef:+routed}"
if [ "$(cat "$netlists/inputs" 2> /dev/null)" != "$inputs" ]; then
    rm -f "$netlists"/*
    for level in cdr_tile cdr_top; do
        db=$tile_db
        chains=""
        if [ $level = cdr_top ]; then
            db=$top_db
            chains=$netlists/cdr_tile.chains
        fi
        estimate=""
        [ -n "$tile_spef" ] || estimate=$netlists/$level.estimate.spef
        LEVEL_DB=$db LEVEL_OUT=$netlists TILE_CHAINS=$chains ESTIMATE_SPEF=$estimate CUT_LINK="" \
            openroad -no_splash -exit -threads 1 checks/export_level.tcl > "$out/export_$level.log" 2>&1 \
            || fail "export of $level from $db failed (see $out/export_$level.log)"
    done

    # Nets across the tile's edge, joined from both levels' parasitics
    instances=$(sed -n 's/^ *cdr_tile \\\?\([^ ]*\) .*(.*/\1/p' "$netlists/cdr_top.v")
    [ "$(echo "$instances" | wc -w)" = 16 ] || fail "found '$instances' as the tile instances in $netlists/cdr_top.v"
    python3 checks/flat_spef.py --top "${top_spef:-$netlists/cdr_top.estimate.spef}" \
        --tile "${tile_spef:-$netlists/cdr_tile.estimate.spef}" --instances $instances --out "$netlists" \
        > "$out/flat_spef.log" 2>&1 || { cat "$out/flat_spef.log"; fail "the parasitics could not be joined"; }
    cat "$out/flat_spef.log"
    echo "$inputs" > "$netlists/inputs"
fi

if [ "$what" = clock ]; then
    for level in cdr_tile cdr_top; do
        if [ "$(cat "$netlists/$level.clock")" != built ]; then
            fail "cannot judge skew and insertion, because $level has no clock tree (its dsp_clk port still drives registers)"
        fi
    done
fi

# One corner per session, the top through the tile's view first, then flat
failed=0
for corner in $corners; do
    rm -f "$out/view_${mode}_$corner.tsv" "$out/flat_${mode}_$corner.tsv"
    if [ "$what" != clock ]; then
        log=$out/view_${mode}_$corner.log
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_NETLISTS=$netlists TILE_VIEW=$views/$prefix$corner.lib \
            TOP_SPEF=${top_spef:-$netlists/cdr_top.estimate.spef} FLAT_GROUPS=$out/view_${mode}_$corner.tsv \
            timeout 3600 sta -no_splash -exit -threads 3 checks/view_timing.tcl > "$log" 2>&1
        status=$?
        grep -E "^view: " "$log"
        if [ $status -ne 0 ] || ! grep -qE "^VIEW $corner DONE$" "$log"; then
            grep -E "^Error" "$log" | head -n 5
            echo "$name: the top through the view at $corner did not finish (status $status, see $log)"
            failed=1
        fi
    fi

    log=$out/${what}_$corner.log
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_NETLISTS=$netlists FLAT_REPORT=$out/${what}_$corner.rpt \
        FLAT_GROUPS=$out/flat_${mode}_$corner.tsv TILE_SPEF=$tile_spef TOP_SPEF=$top_spef \
        timeout 3600 sta -no_splash -exit -threads 3 "$script" > "$log" 2>&1
    status=$?
    grep -E "^(flat|clock): |^(FLAT|CLOCK) " "$log"
    if [ $status -ne 0 ] || ! grep -qE "^(FLAT|CLOCK) $corner (PASS|RECORD)$" "$log"; then
        grep -E "^Error" "$log" | head -n 5
        echo "$name: $corner did not pass (status $status, see $log)"
        failed=1
    fi
done

# View against flat on every boundary group
if [ "$what" != clock ]; then
    python3 checks/view_table.py --mode $mode --folder "$out" --corners $corners --out "$table" \
        --title "Tile view against flat timing, $mode mode" \
        --source "Run ${FLAT_RUN:-unnamed}: tile $tile_db, top $top_db, views $views, ${tile_spef:+routed SPEF}${tile_spef:-placement estimates}." \
        || failed=1
fi

if [ $failed -eq 0 ]; then
    echo "CHECK $name PASS"
else
    echo "CHECK $name FAIL"
    exit 1
fi
