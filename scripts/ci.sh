#!/usr/bin/env bash
# landing checks: each step runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
out="build/ci"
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
        echo "   FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

step model-test make model-test
step bench-phase make bench-phase
step bench-units make bench-units bench-unit-mutants THREADS="$threads"
step bench-slice signoff run signoff/xwb_slice.toml --only lock,design,bench,mutants,coverage -j "$threads" --out "$out/bench_slice"
step bench-top signoff run signoff/xwb_top.toml --only lock,design,bench,mutants,coverage -j "$threads" --out "$out/bench_top"
step synth make synth THREADS="$threads"
step layout make layout-ci THREADS="$threads"
step equiv make equiv-slice-placed THREADS="$threads"
step early-slice signoff run signoff/xwb_slice.toml --early build/pnr/xwb_slice/2_global.def -j "$threads" --out "$out/early_slice"
step slice-views make slice-views THREADS="$threads"
step early-top signoff run signoff/xwb_top.toml --early build/synth/xwb_top/synth.v -j "$threads" --out "$out/early_top"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
