#!/usr/bin/env bash
# MRP frame builder against ports without a free descriptor
set -uo pipefail

out=${1:-build/checks/builder}
rtl_patch=${2:-}
started=$SECONDS
command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "check-builder: FAIL, Icarus Verilog is not installed"; exit 1; }

# Copy the builder, patched if asked
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/mrp_frame_builder.sv "$out/rtl/"
if [ -n "$rtl_patch" ]; then
  echo "check-builder: applying $rtl_patch"
  patch -p1 -d "$out" --forward --batch < "$rtl_patch" || { echo "check-builder: FAIL, $rtl_patch does not apply"; exit 1; }
fi

# Build and run
echo "check-builder: building tests/checks/builder_tb.sv"
iverilog -g2012 -o "$out/sim.vvp" -s builder_tb "$out/rtl/mrp_frame_builder.sv" tests/checks/builder_tb.sv \
  > "$out/iverilog.log" 2>&1 || { grep -v "sorry:" "$out/iverilog.log" | head -20; echo "check-builder: FAIL, iverilog could not compile"; exit 1; }
echo "check-builder: simulating"
timeout 120 vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ]; then
  echo "check-builder: FAIL, vvp stopped with status $status"
  exit 1
fi
if ! grep -q '^BUILDER PASS$' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
  echo "check-builder: FAIL after $((SECONDS - started)) s, see $out/sim.log"
  exit 1
fi
echo "check-builder: PASS after $((SECONDS - started)) s"
