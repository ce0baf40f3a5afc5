#!/usr/bin/env bash
# Every level from committed files to GDS, sign-off at both levels and the
# project's own checks. Fails if any of them fails; all of them run.
set -uo pipefail
cores=${SIGNOFF_CORES:-4}
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# Sign-off compares the committed hand-off views with those just built, so
# the hand-off comes after both flows and before either sign-off. The top's
# run reads the tile's verdict from build/signoff/nce_tile.
step tile-flow make tile-abstract
step top-flow make top-gds
step top-power-sources make top-power-check
step handoff make handoff
step tile-signoff signoff run signoff/nce_tile.toml -j "$cores"
step top-signoff signoff run signoff/nce_top.toml -j "$cores"
for check in check-tile-outline check-top-outline check-tile-clocks check-top-clocks check-vt check-chest \
  flat-timing scan-tile scan-top; do
  step "$check" make "$check"
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
