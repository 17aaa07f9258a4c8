#!/usr/bin/env bash
# Checks of every landing, in three groups that run side by side
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
rm -rf "$ci"
mkdir -p "$ci/results" "$ci/logs"

# One check: its name, then its command; the log goes to build/ci/logs
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$ci/logs/$name.log" 2>&1; then
        echo pass > "$ci/results/$name"
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        echo fail > "$ci/results/$name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $ci/logs/$name.log:"
        tail -n 25 "$ci/logs/$name.log" | sed 's/^/      /'
    fi
}

# A check that must fail on a deliberately bad input
fails() {
    ! "$@"
}

# The verdict line of a signoff run must be the one asked for
signoff_gives() {
    local verdict=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF $verdict"
}

function_group() {
    check signoff_top_function signoff_gives PARTIAL signoff/cdr_top.toml --only lock,design,bench,coverage,mutants \
        -j 6 --out "$ci/signoff/cdr_top_function"
    check signoff_tile_function signoff_gives PARTIAL signoff/cdr_tile.toml --only lock,design,bench,coverage \
        -j 4 --out "$ci/signoff/cdr_tile_function"
}

flow_group() {
    local dirs=(DIR_cdr_tile="$PWD/$ci/cdr_tile" DIR_cdr_top="$PWD/$ci/cdr_top" NUM_CORES=6)
    check tile_place make place-tile "${dirs[@]}"
    check tile_ci_checks make ci-checks-tile "${dirs[@]}"
    check tile_floorplan make check-floorplan-tile "${dirs[@]}"
    check tile_floorplan_bad_input fails make check-floorplan-tile "${dirs[@]}" ORFS_ARGS=MAX_ROUTING_LAYER=M7

    # The tile's constraints with one line that matches nothing
    local bad_sdc="$PWD/$ci/cdr_tile_unmatched.sdc"
    cp constraints/cdr_tile_func.sdc "$bad_sdc"
    echo 'set_false_path -from [get_ports no_such_port]' >> "$bad_sdc"
    check tile_ci_checks_bad_input fails make ci-checks-tile "${dirs[@]}" SDC_FILE="$bad_sdc"
    check tile_scan_shift_bad_input fails ./checks/scan_shift.sh --cut-link "$ci/cdr_tile/results/3_place.odb"
    check tile_early signoff_gives PARTIAL signoff/cdr_tile.toml --early "$ci/cdr_tile/results/3_place.odb" \
        --out "$ci/signoff/cdr_tile_early"
    check tile_abstract make abstract-tile "${dirs[@]}"
    check top_synth make synth-top "${dirs[@]}" TILE_VIEWS="$PWD/$ci/cdr_tile/abstract"
    check top_early signoff_gives PARTIAL signoff/cdr_top.toml --early "$ci/cdr_top/results/1_2_yosys.v" \
        --out "$ci/signoff/cdr_top_early"
}

model_group() {
    check model_tests python3 -m pytest -q -p no:cacheprovider model/test_model.py model/test_gen_cases.py
    check cases_regenerate python3 model/gen_cases.py "$ci/cases"
    check cases_match diff -r -q "$ci/cases" tests/cases
    check fourstate ./checks/fourstate.sh
    check fourstate_bad_input fails ./checks/fourstate.sh --bad
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
model_group
wait "$function_pid" "$flow_pid"

passed=$(grep -lx pass "$ci"/results/* | wc -l)
failed=$(grep -lx fail "$ci"/results/* | wc -l)
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
