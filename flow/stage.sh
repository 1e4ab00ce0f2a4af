#!/usr/bin/env bash
# flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command for $name" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "$name: missing input $input" >&2
        exit 1
    fi
done

stages=${STAGES:-build/freeport_azr}
mkdir -p "$stages/logs"
stamp=$stages/$name.hash

# stamp from the inputs' contents and the command, never from file dates
hash=$(
    for input in "${inputs[@]}"; do
        printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done | { cat; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1
)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@" 2>&1 | tee "$stages/logs/$name.log"
seconds=$(( $(date +%s) - start ))
echo "$hash" > "$stamp"
echo "$name $seconds s" | tee -a "$stages/logs/times.txt"
