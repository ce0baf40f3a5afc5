#!/usr/bin/env bash
# Run a command only when its inputs' content or the command itself changed
#
#   if_changed.sh STAMP OUTPUT... -- INPUT... -- COMMAND...
#
# Dates are not used, because the checkout is laid anew while build/ is kept.
# The checkout's own path is taken out of the command before it is hashed, so
# that a checkout laid at another path finds its stages current.
#
# IF_CHANGED_REGISTER=1 writes the stamp of outputs that already exist
# without running the command: for outputs made by the same command from a
# copy of the checkout at another path, whose stamps then name that path.
# It is used by hand only, after comparing the copy's inputs with the
# checkout's.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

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
    command="$*"
    printf '%s\n' "${command//"$root"/@ROOT@}"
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

if [ "${IF_CHANGED_REGISTER:-0}" = 1 ]; then
  if [ "$current" = yes ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
    echo "$(basename "$stamp" .stamp): registered"
    exit 0
  fi
  echo "if_changed.sh: $(basename "$stamp" .stamp): an output is missing, nothing registered" >&2
  exit 1
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
