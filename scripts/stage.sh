#!/usr/bin/env bash
# stage.sh NAME STAMP_DIR [--input FILE].. [--output FILE].. -- COMMAND..
# Runs COMMAND unless the content of every input, the command line and the
# outputs are as they were at the last run that succeeded.
set -euo pipefail
name=$1
stamps=$2
shift 2
inputs=()
outputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    case $1 in
        --input) inputs+=("$2"); shift 2 ;;
        --output) outputs+=("$2"); shift 2 ;;
        *) echo "$name: unknown option $1" >&2; exit 2 ;;
    esac
done
shift

for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done

hash=$( { printf '%s\n' "$@" "${inputs[@]}"; cat "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
stamp=$stamps/$name.sha256
fresh=1
[[ -f $stamp && $(cat "$stamp") == "$hash" ]] || fresh=0
for file in "${outputs[@]}"; do
    [[ -f $file ]] || fresh=0
done
if [[ $fresh == 1 ]]; then
    echo "$name: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
mkdir -p "$stamps"
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
