#!/usr/bin/env bash
# landing checks: each step runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

out="build/ci"
results="$out/results"
rm -rf "$results"
mkdir -p "$results"
started=$SECONDS

# thread shares
# The layout lane takes THREADS, and the two bench lanes, whose mutants run side by side, share
# the rest of the cores, so that the three lanes together stay within nproc.
cores=$(nproc)
layout_threads="${THREADS:-4}"
if [ $((3 * layout_threads)) -gt "$cores" ]; then
    layout_threads=$((cores >= 3 ? cores / 3 : 1))
fi
bench_threads=$(((cores - layout_threads) / 2))
[ "$bench_threads" -lt 1 ] && bench_threads=1
top_threads=$((cores - layout_threads - bench_threads))
[ "$top_threads" -lt 1 ] && top_threads=1

# lanes
# The top's early run reads the slice's abstract and timing views, so it follows slice-views.
# The layout needs the slice's netlist and starts a synthesis of its own when that is missing,
# so synth and layout share a lane.
top_steps=(bench-top)
bench_steps=(model-test bench-phase bench-units bench-slice bench-1400)
layout_steps=(check-flow-commands handoff-tree grade-designs synth layout equiv early-slice slice-views early-top
    synth-1400 layout-1400 early-slice-1400 slice-views-1400 early-top-1400)

# step commands
set_command() {
    local name="$1" lane_threads="$2"
    case "$name" in
        model-test) command=(make model-test) ;;
        check-flow-commands) command=(make check-flow-commands check-flow-commands-bad THREADS="$lane_threads") ;;
        handoff-tree) command=(make handoff-tree-bad) ;;
        bench-phase) command=(make bench-phase) ;;
        bench-units) command=(make bench-units bench-unit-mutants bench-contract-bad bench-admission-bad bench-drain-bad THREADS="$lane_threads") ;;
        bench-slice) command=(signoff run signoff/xwb_slice.toml --only lock,design,bench,mutants,coverage -j "$lane_threads" --out "$out/bench_slice") ;;
        bench-top) command=(signoff run signoff/xwb_top.toml --only lock,design,bench,mutants,coverage -j "$lane_threads" --out "$out/bench_top") ;;
        synth) command=(make synth THREADS="$lane_threads") ;;
        layout) command=(make layout-ci THREADS="$lane_threads") ;;
        equiv) command=(make equiv-slice-placed THREADS="$lane_threads") ;;
        early-slice) command=(signoff run signoff/xwb_slice.toml --early build/pnr/xwb_slice/2_global.def -j "$lane_threads" --out "$out/early_slice") ;;
        slice-views) command=(make slice-views THREADS="$lane_threads") ;;
        early-top) command=(signoff run signoff/xwb_top.toml --early build/synth/xwb_top/synth.v -j "$lane_threads" --out "$out/early_top") ;;
        grade-designs) command=(python3 scripts/grade_designs.py --check) ;;
        synth-1400) command=(make synth GRADE=1400 THREADS="$lane_threads") ;;
        layout-1400) command=(make layout-ci GRADE=1400 THREADS="$lane_threads") ;;
        early-slice-1400) command=(signoff run signoff/xwb_slice_1400.toml --early build/1400/pnr/xwb_slice/2_global.def -j "$lane_threads" --out "$out/early_slice_1400") ;;
        slice-views-1400) command=(make slice-views GRADE=1400 THREADS="$lane_threads") ;;
        early-top-1400) command=(signoff run signoff/xwb_top_1400.toml --early build/1400/synth/xwb_top/synth.v -j "$lane_threads" --out "$out/early_top_1400") ;;
        bench-1400) command=(signoff run signoff/xwb_top_1400.toml --only lock,design,bench -j "$lane_threads" --out "$out/bench_top_1400") ;;
    esac
}

# Lanes print through one lock, a whole step at a time, so that their lines do not mix.
say() {
    flock "$results/print.lock" cat
}

# one step, its log and result
step() {
    local name="$1" lane="$2" lane_threads="$3" start=$SECONDS status seconds result
    local command
    set_command "$name" "$lane_threads"
    echo "-- $name started in lane $lane" | say
    "${command[@]}" > "$out/$name.log" 2>&1 < /dev/null
    status=$?
    seconds=$((SECONDS - start))
    if [ "$status" -eq 0 ]; then
        result=passed
        printf '== %s: %s\n   passed in %d s\n' "$name" "${command[*]}" "$seconds" > "$results/$name.out"
    else
        result=FAILED
        {
            printf '== %s: %s\n   FAILED in %d s, last lines of %s:\n' "$name" "${command[*]}" "$seconds" "$out/$name.log"
            tail -25 "$out/$name.log" | sed 's/^/   | /'
        } > "$results/$name.out"
    fi
    echo "$result $seconds" > "$results/$name.result.tmp"
    mv "$results/$name.result.tmp" "$results/$name.result"
    say < "$results/$name.out"
}

run_lane() {
    local lane="$1" lane_threads="$2" name
    shift 2
    for name in "$@"; do
        step "$name" "$lane" "$lane_threads"
    done
}

# cancelled runs
stop_lanes() {
    local running
    running=$(pgrep -d ' ' -P "$(IFS=,; echo "${lane_pids[*]}")" 2> /dev/null)
    kill "${lane_pids[@]}" $running 2> /dev/null
    exit 143
}

# free disk beside the build, at the start and the end: a full disk fails steps with no other sign
disk_free() {
    df -h --output=avail "$out" | tail -1 | tr -d ' '
}
echo "ci: $(disk_free) free on the build's disk at the start"
echo "ci: $cores cores; lanes top ($top_threads threads), benches ($bench_threads), layout ($layout_threads)"
lane_pids=()
trap stop_lanes INT TERM
run_lane top "$top_threads" "${top_steps[@]}" &
lane_pids=($!)
run_lane benches "$bench_threads" "${bench_steps[@]}" &
lane_pids+=($!)
run_lane layout "$layout_threads" "${layout_steps[@]}" &
lane_pids+=($!)
wait
trap - INT TERM

# summary
# A step is written down only when it has ended, so one without a result file, whose lane stopped
# before or during it, counts as failed.
passed=0
failed=0
failures=()
echo
printf '%-20s %-8s %-7s %s\n' step lane result seconds
for lane in top benches layout; do
    case $lane in
        top) names=("${top_steps[@]}") ;;
        benches) names=("${bench_steps[@]}") ;;
        layout) names=("${layout_steps[@]}") ;;
    esac
    for name in "${names[@]}"; do
        if [ -f "$results/$name.result" ]; then
            read -r result seconds < "$results/$name.result"
            printf '%-20s %-8s %-7s %s\n' "$name" "$lane" "$result" "$seconds"
        else
            result=FAILED
            printf '%-20s %-8s %-7s %s\n' "$name" "$lane" "$result" "-, no result: its lane stopped before it ended"
        fi
        if [ "$result" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
done

echo "ci: $(disk_free) free on the build's disk at the end"
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
