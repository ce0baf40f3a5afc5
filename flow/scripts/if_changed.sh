#!/usr/bin/env bash
# Run a command only when its inputs' content or the command itself changed
#
#   if_changed.sh STAMP OUTPUT... -- INPUT... -- COMMAND...
#
# Dates are not used, because the checkout is laid anew while build/ is kept.
set -euo pipefail

stamp=$1
shift
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do outputs+=("$1"); shift; done
[ $# -gt 0 ] && shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ $# -gt 0 ] && shift
if [ $# -eq 0 ]; then
  echo "if_changed.sh: no command" >&2
  exit 2
fi

digest=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      sha256sum < "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

current=yes
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ "$current" = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
