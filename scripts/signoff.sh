#!/usr/bin/env bash
# Every level from committed files to GDS, sign-off at both levels and the
# project's own checks. Fails if any of them fails; all of them run.
#
# The top needs the tile's views, and the top's sign-off reads the tile's
# verdict from build/signoff/nce_tile, so the order is: the tile's flow; then
# the tile's hand-off, sign-off and own checks beside the top's flow; then
# the top's hand-off and sign-off; then the checks that read sign-off's
# netlists and parasitics of both levels. Sign-off compares the committed
# views with those of the hand-off, which therefore comes first at each
# level. Each step writes build/signoff_steps/NAME.log, and the summary lists
# every step with its result and time.
#
# Both sign-off runs renew runs/signoff.csv (--record), which is committed
# with the run's record.
#
# SIGNOFF_CORES (default 14) is the top's sign-off job count; the tile's
# runs beside the top's flow, whose router holds eight threads, on the rest.
set -uo pipefail
cores=${SIGNOFF_CORES:-14}
tile_cores=$(( cores > 8 ? cores - 8 : 1 ))
steps=build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started $(date -u +%H:%M:%S)"
  if "$@" > "$steps/$name.log" 2>&1; then
    echo "PASS $name $(( (SECONDS - start) / 60 )) min" | tee "$steps/$name.result"
  else
    echo "FAIL $name $(( (SECONDS - start) / 60 )) min ($steps/$name.log)" | tee "$steps/$name.result"
  fi
}

tile_branch() {
  step tile-handoff make handoff-tile HANDOFF_CPUS=8-9
  step tile-signoff signoff run signoff/nce_tile.toml -j "$tile_cores" --record
  step check-tile-outline make check-tile-outline
  step check-tile-clocks make check-tile-clocks
  step scan-tile make scan-tile
}

step tile-flow make tile-abstract
tile_branch &
tile_pid=$!
step top-flow make top-gds
step top-power-sources make top-power-check
step top-handoff make handoff-top HANDOFF_CPUS=0-3
step check-top-outline make check-top-outline
wait "$tile_pid"
step top-signoff signoff run signoff/nce_top.toml -j "$cores" --record
for check in check-top-clocks check-vt check-chest flat-timing scan-top; do
  step "$check" make "$check" &
done
wait

echo "=== summary"
for name in tile-flow tile-handoff tile-signoff check-tile-outline check-tile-clocks scan-tile top-flow \
  top-power-sources top-handoff check-top-outline top-signoff check-top-clocks check-vt check-chest \
  flat-timing scan-top; do
  if [ ! -s "$steps/$name.result" ]; then
    echo "FAIL $name gave no result" | tee "$steps/$name.result"
  fi
done
cat "$steps"/*.result
if grep -q '^FAIL' "$steps"/*.result; then
  echo "make signoff: failed: $(grep -h '^FAIL' "$steps"/*.result | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
echo "make signoff: every step passed"
