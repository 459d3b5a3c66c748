#!/usr/bin/env bash
# full rebuild and sign-off of every level, then the project's own checks;
# every step runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out="build/signoff_logs"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, see $out/$name.log"
        grep -E "^(FAIL|ERROR|SIGNOFF)|FAIL" "$out/$name.log" | head -20 | sed 's/^/   | /'
    fi
}

# layouts and views
step synth make synth THREADS="$threads"
step route make route views gds THREADS="$threads"

# sign-off, one level at a time: the top's run reads the slice's verdict
step signoff-slice signoff run signoff/xwb_slice.toml -j "$threads" --record
step signoff-top signoff run signoff/xwb_top.toml -j "$threads" --record

# own checks
step floorplan make check-floorplan FLOORPLAN_STAGE=final
step scan make check-scan SCAN_STAGE=final
step reset-x make check-reset-x
step cells-slice make check-cells LEVEL=xwb_slice CELLS_STAGE=final
step cells-top make check-cells LEVEL=xwb_top CELLS_STAGE=final
step flat-timing make flat-timing
step clock-skew make clock-skew
step ir-drop make ir-drop
step handoff make handoff

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
