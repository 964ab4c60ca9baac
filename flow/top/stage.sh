#!/bin/bash
set -euo pipefail

# ARGUMENTS
# stage.sh STAMP INPUT... -- OUTPUT... -- COMMAND...

stamp=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
outputs=()
while [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$(basename "$stamp"): missing input $input" >&2
    exit 1
  fi
done

hash=$({ cat "${inputs[@]}" | sha256sum; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

current=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=0
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=0
done
if [ $current = 1 ]; then
  echo "$(basename "$stamp"): inputs unchanged since the last run"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "$(basename "$stamp"): $output was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
