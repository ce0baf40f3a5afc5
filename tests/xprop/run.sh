#!/bin/bash
# Four-state simulation of nce_top with Icarus Verilog, fails on any unknown control output
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${XPROP_OUT:-$root/build/tb/xprop}
mkdir -p "$out" || exit 1

files=$(cd "$root" && python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") || exit 1
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# The sign-off tool supplies the clock-gate cell, so a behavioral latch model is written here.
cat > "$out/ICGx2_ASAP7_75t_L.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      latch = ENA | SE;
  assign GCLK = CLK & latch;
endmodule
MODEL

iverilog -g2012 -s nce_xprop_tb -o "$out/xprop.vvp" "$root/tests/xprop/nce_xprop_tb.v" "${sources[@]}" \
  "$root/sim/fakeram_256x64.v" "$out/ICGx2_ASAP7_75t_L.v" || { echo "XPROP FAIL: iverilog could not build"; exit 1; }
vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
status=$?
tail -n 12 "$out/xprop.log"
if [ $status -ne 0 ] || grep -q "XPROP FAIL" "$out/xprop.log" || ! grep -q "^XPROP PASS" "$out/xprop.log"; then
  exit 1
fi
