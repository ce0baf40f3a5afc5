#!/usr/bin/env bash
# Landing checks: jobs run side by side, each logged under build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# tools the checks need
missing=0
for tool in signoff verilator iverilog yosys openroad python3 sha256sum taskset; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: missing tool $tool"
    missing=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "ci: missing OpenROAD-flow-scripts asap7 platform"
  missing=1
fi
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

declare -A pids
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

# A signoff run passes here when its verdict is PARTIAL, which --only gives
# when nothing failed outside the pending list.
signoff_job() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  grep -q '^SIGNOFF PARTIAL' "$log"
}

tile_flow() {
  make tile-gpl &&
  signoff_job "$logs/early_tile.out" signoff/nce_tile.toml --early build/nce_tile/4_gpl.odb -j 2 --out build/ci/so_early_tile &&
  make tile-check-gpl
}

# The top's synthesis reads the tile's abstract and timing view, which come
# from the placed tile, so that CI does not wait for the tile to be routed.
top_flow() {
  make tile-abstract TILE_VIEW_STAGE=place &&
  make top-synth &&
  signoff_job "$logs/early_top.out" signoff/nce_top.toml --early build/nce_top/synth.v -j 2 --out build/ci/so_early_top
}

tile_and_top_flow() {
  tile_flow && top_flow
}

start model make model
start xprop make xprop
# The top's mutants are the longest job (about 19 minutes on three cores), so
# the top's function checks get six of the machine's 15 cores.
start function_tile signoff_job "$logs/function_tile.out" signoff/nce_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/so_function_tile
start function_top signoff_job "$logs/function_top.out" signoff/nce_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/so_function_top
start flow tile_and_top_flow

passed=0
failed=0
for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    echo "ci: pass $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (last lines of $logs/$name.log follow)"
    tail -n 40 "$logs/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
