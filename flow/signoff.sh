#!/usr/bin/env bash
# make signoff: both levels from the build folder as it stands to GDS, sign-off
# of each, the project's own checks, and then the release bars of sign-off on
# both levels (SIGNOFF_RELEASE=0 leaves them out), with a summary at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
side_jobs=${SIGNOFF_SIDE_JOBS:-6}
release=${SIGNOFF_RELEASE:-1}
run=${RUN:-make-signoff}
build=${BUILD:-build}
log_dir=$build/signoff_logs
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"
failed=0

# One step: its name, then the command. A step whose inputs failed is not run.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "==== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        status=pass
    else
        status=FAIL
        failed=1
    fi
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    printf '%-16s %-5s %4d min  %s\n' "$name" "$status" "$minutes" "$log_dir/$name.log" | tee -a "$summary"
    [ "$status" = pass ]
}

skip() {
    printf '%-16s %-5s           %s\n' "$1" "SKIP" "not run: $2" | tee -a "$summary"
    failed=1
}

# The verdict of a whole run is its last line, and only SIGNOFF PASS passes
signoff_level() {
    local output=$log_dir/signoff_$1.txt
    signoff run "signoff/$1.toml" --record -j "$2" -D "build=$build" --out "$build/signoff/$1" > "$output" 2>&1
    cat "$output"
    tail -n 1 "$output" | grep -q "^SIGNOFF PASS"
}

# The release run of a level applies the release bars, under which nothing may
# be open, to the same databases; its record check compares this run's figures
# with those that the level's --record run wrote into runs/signoff.csv.
release_level() {
    local output=$log_dir/release_$1.txt
    signoff run "signoff/$1.toml" --release -j "$2" -D "build=$build" --out "$build/signoff/release_$1" > "$output" 2>&1
    cat "$output"
    tail -n 1 "$output" | grep -q "^SIGNOFF PASS"
}

# The commit is read before anything is built: the sign-off record later
# rewrites runs/signoff.csv in the checkout, and the hand-off manifest names
# the commit that the views were built from.
commit=$(git rev-parse --short HEAD)$(git diff --quiet HEAD && test -z "$(git status --porcelain)" || echo +)
echo "make signoff at commit $commit, $jobs threads"

# The tile's sign-off runs beside the top's build, which needs only its views
if step tile make --no-print-directory tile NUM_CORES="$jobs"; then
    step signoff_cdr_tile signoff_level cdr_tile "$side_jobs" &
    tile_signoff=$!
    step top make --no-print-directory top NUM_CORES="$jobs" && top_built=1 || top_built=0
    wait "$tile_signoff" || failed=1
else
    skip signoff_cdr_tile "the tile did not build"
    skip top "the tile did not build"
    top_built=0
fi

# The own checks and reports run beside the top's sign-off
if [ "$top_built" = 1 ]; then
    step signoff_cdr_top signoff_level cdr_top "$jobs" &
    top_signoff=$!
    step checks make --no-print-directory checks
    step handoff make --no-print-directory handoff RUN="$run" COMMIT="$commit"
    step corner_reports make --no-print-directory corner-reports RUN="$run"
    wait "$top_signoff" || failed=1
else
    skip signoff_cdr_top "the top did not build"
    skip checks "the top did not build"
    skip handoff "the top did not build"
    skip corner_reports "the top did not build"
fi
step fourstate make --no-print-directory fourstate

# Release bars on both levels, side by side, once both sign-off runs passed
if [ "$release" = 0 ]; then
    printf '%-16s %-5s           %s\n' release "OFF" "SIGNOFF_RELEASE=0: the release bars were not applied" | tee -a "$summary"
elif [ -f "$log_dir/signoff_cdr_tile.txt" ] && [ -f "$log_dir/signoff_cdr_top.txt" ] \
    && tail -n 1 "$log_dir/signoff_cdr_tile.txt" | grep -q "^SIGNOFF PASS" \
    && tail -n 1 "$log_dir/signoff_cdr_top.txt" | grep -q "^SIGNOFF PASS"; then
    step release_cdr_tile release_level cdr_tile "$side_jobs" &
    tile_release=$!
    step release_cdr_top release_level cdr_top "$jobs" || failed=1
    wait "$tile_release" || failed=1
else
    skip release_cdr_tile "a level's sign-off run did not pass"
    skip release_cdr_top "a level's sign-off run did not pass"
fi

echo
echo "==== summary"
cat "$summary"
for level in cdr_tile cdr_top; do
    tail -n 1 "$log_dir/signoff_$level.txt" 2>/dev/null
done
if [ "$release" != 0 ]; then
    for level in cdr_tile cdr_top; do
        echo "release: $(tail -n 1 "$log_dir/release_$level.txt" 2>/dev/null)"
    done
fi
if [ "$failed" = 0 ]; then
    echo "MAKE SIGNOFF PASS"
else
    echo "MAKE SIGNOFF FAIL"
fi
exit "$failed"
