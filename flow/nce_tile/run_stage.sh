#!/usr/bin/env bash
# Run one tile stage in openroad, logged under the build folder
set -euo pipefail

script=$1
log=$TILE_BUILD/logs/$(basename "$script" .tcl)${TILE_CORNER:+_$TILE_CORNER}${TILE_MODE:+_$TILE_MODE}.log
mkdir -p "$(dirname "$log")"
cd "$TILE_ROOT"
openroad -no_init -exit "$script" 2>&1 | tee "$log"
