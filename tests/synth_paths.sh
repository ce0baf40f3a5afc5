#!/usr/bin/env bash
# The tile's synthesized netlist from two checkout paths
#
#   tests/synth_paths.sh [--raw] [WORK]
#
# Copies the RTL, constraints and flow into two folders of different path
# length under WORK, runs the tile's synthesis step (make tile-synth) in each,
# and compares the two netlists that the flow reads (synth.v). Passes when
# they are equal byte for byte and no escaped net name holds a '/'.
# --raw compares ORFS's netlists before the flow's renaming instead; they
# name the RTL path, so this run must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
raw=0
if [ "${1:-}" = --raw ]; then raw=1; shift; fi
work=${1:-${TMPDIR:-/tmp}/synth_paths}
rm -rf "$work"
mkdir -p "$work"

pids=()
for copy in a long_checkout_path_b; do
  dest=$work/$copy
  mkdir -p "$dest"
  cp -r "$root/rtl" "$root/flow" "$root/constraints" "$dest/"
  make -f "$dest/flow/nce_tile/tile.mk" tile-synth TILE_BUILD="$work/build_$copy" \
    > "$work/$copy.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  echo "synth_paths: FAIL: a synthesis run failed (logs in $work)"
  exit 1
fi

if [ $raw = 1 ]; then
  netlist=orfs/results/asap7/nce_tile/base/1_2_yosys.v
else
  netlist=synth.v
fi
first=$work/build_a/$netlist
second=$work/build_long_checkout_path_b/$netlist
for file in "$first" "$second"; do
  if [ ! -s "$file" ]; then
    echo "synth_paths: FAIL: no netlist $file"
    exit 1
  fi
done

fail=0
if cmp -s "$first" "$second"; then
  echo "synth_paths: the netlists of both paths are equal ($(wc -l < "$first") lines)"
else
  echo "synth_paths: FAIL: the netlists differ on $(diff "$first" "$second" | grep -c '^<') lines"
  fail=1
fi
slashed=$({ grep -oE '\\[^ ]*/[^ ]* ' "$first" || true; } | sort -u | wc -l)
if [ "$slashed" -ne 0 ]; then
  echo "synth_paths: FAIL: $slashed escaped names hold a '/', first: $(grep -oE '\\[^ ]*/[^ ]* ' "$first" | head -1)"
  fail=1
else
  echo "synth_paths: no escaped name holds a '/'"
fi
if [ $fail -ne 0 ]; then
  exit 1
fi
echo "synth_paths: PASS"
