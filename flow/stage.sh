#!/usr/bin/env bash
set -euo pipefail

# stamp, outputs, inputs, command
stamp=$1
shift
outputs=()
while [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=$*

# a stage reruns when its inputs' content or its command changes, never on dates
hash=$(
  for input in "${inputs[@]}"; do
    printf '%s\n' "$input"
    cat -- "$input"
  done | { cat; printf '%s\n' "$command"; } | sha256sum | cut -d' ' -f1
)

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
bash -c "$command"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "$(basename "$stamp" .stamp): $output was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
