#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
    echo "usage: stamp_view.sh LOG --out FILE... --source ROLE=FILE... -- COMMAND..."
    exit 1
fi
log="$1"
shift
outputs=()
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case "$1" in
        --out) outputs+=("$2"); shift 2 ;;
        --source) sources+=("$2"); shift 2 ;;
        *) echo "stamp_view: FAIL, unknown argument $1"; exit 1 ;;
    esac
done
shift

hashes() {
    for entry in "${sources[@]}"; do
        file="${entry#*=}"
        [ -f "$file" ] || { echo "missing $file"; continue; }
        echo "source ${entry%%=*} $file sha256 $(sha256sum "$file" | cut -d' ' -f1)"
    done
}

before=$(hashes)
if grep -q '^missing' <<< "$before"; then
    echo "stamp_view: FAIL, $(grep -m1 '^missing' <<< "$before" | cut -d' ' -f2-) is missing"
    exit 1
fi
rm -f "${outputs[@]}"
"$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "stamp_view: FAIL, $* stopped with status $status, see $log"
    rm -f "${outputs[@]}"
    exit 1
fi

# A source that changed while the session read it leaves the view without a known origin.
if [ "$(hashes)" != "$before" ]; then
    echo "stamp_view: FAIL, a source changed while the views were written"
    rm -f "${outputs[@]}"
    exit 1
fi

for output in "${outputs[@]}"; do
    [ -s "$output" ] || { echo "stamp_view: FAIL, no $output written, see $log"; exit 1; }
    case "$output" in
        *.lib) open='/* '; close=' */' ;;
        *.v|*.spef) open='// '; close='' ;;
        *) open='# '; close='' ;;
    esac
    { sed "s|^|$open|; s|\$|$close|" <<< "$before"; cat "$output"; } > "$output.stamped" && mv "$output.stamped" "$output"
done
