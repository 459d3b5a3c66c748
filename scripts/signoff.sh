#!/usr/bin/env bash
# full rebuild of every level, sign-off with the release bars, the project's own checks and the
# hand-off; every step runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-12}"
# the speed grade, its build folder and its sign-off configurations, as make gives them
grade="${GRADE:-1200}"
build="${BUILD:-build}"
signoff_slice="${SIGNOFF_SLICE:-signoff/xwb_slice.toml}"
signoff_top="${SIGNOFF_TOP:-signoff/xwb_top.toml}"
export GRADE="$grade" BUILD="$build"
out="$build/signoff_logs"
rm -rf "$out"
mkdir -p "$out/results"

# A release run signs off with the release bars, which compare the figures with the committed
# record, and leaves the tree as the commit holds it, so that the hand-off names that commit.
# RECORD=1 renews the record instead, for a trial before a release.
if [ "${RECORD:-0}" = 1 ]; then
    bars=(--record)
    built="$(git rev-parse HEAD)-dirty"
    export HANDOFF_ALLOW_DIRTY=1
else
    bars=(--release)
    built=$(scripts/tree_commit.sh) || { echo "signoff: FAIL, a release run starts from a clean checkout"; exit 1; }
    export BUILT_COMMIT="$built"
fi
echo "signoff: grade $grade, commit $built, sign-off with ${bars[*]}, build in $build"

# results go to files, so that steps may run side by side
step() {
    local name="$1"
    shift
    local start=$SECONDS
    local verdict=passed
    "$@" > "$out/$name.log" 2>&1 || verdict=FAILED
    local seconds=$((SECONDS - start))
    echo "$verdict $seconds" > "$out/results/$name"
    {
        echo "== $name: $*"
        echo "   $verdict in $seconds s"
        if [ "$verdict" = FAILED ]; then
            echo "   see $out/$name.log"
            grep -E "^(FAIL|ERROR|SIGNOFF)|FAIL" "$out/$name.log" | head -20 | sed 's/^/   | /'
        fi
    } | flock "$out/print.lock" cat
}

# layouts and views
step synth make synth THREADS="$threads"
step route make route views gds THREADS="$threads"

# Sign-off runs one level at a time, since the top's run reads the slice's verdict, and IR drop
# follows it for the workload activity that sign-off writes. The checks of the layouts run beside
# them on a third of the cores.
signoff_threads=$((threads * 2 / 3))
check_threads=$((threads - signoff_threads))
(
    step signoff-slice signoff run "$signoff_slice" -j "$signoff_threads" "${bars[@]}" --out "$build/signoff/xwb_slice"
    step signoff-top signoff run "$signoff_top" -j "$signoff_threads" "${bars[@]}" --out "$build/signoff/xwb_top"
    step ir-drop make ir-drop THREADS="$signoff_threads"
) &
(
    step floorplan make check-floorplan FLOORPLAN_STAGE=final
    step reset-x make check-reset-x
    step cells-slice make check-cells LEVEL=xwb_slice CELLS_STAGE=final
    step cells-top make check-cells LEVEL=xwb_top CELLS_STAGE=final
    if [ "$grade" = 1200 ]; then
        step equiv-release make equiv-release THREADS="$check_threads"
    fi
    step flat-timing make -j 3 flat-timing THREADS=2
    step clock-skew make clock-skew
    step scan make check-scan SCAN_STAGE=final THREADS="$check_threads"
) &
wait

step handoff make handoff THREADS="$threads"

# tally, a step without a result counts as failed
passed=0
failed=0
failures=()
steps=(synth route signoff-slice signoff-top ir-drop floorplan reset-x cells-slice cells-top flat-timing clock-skew scan handoff)
if [ "$grade" = 1200 ]; then
    steps+=(equiv-release)
fi
for name in "${steps[@]}"; do
    if [ -f "$out/results/$name" ] && [ "$(cut -d' ' -f1 "$out/results/$name")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: grade $grade, $passed passed, $failed failed, commit $built"
[ "$failed" -eq 0 ]
