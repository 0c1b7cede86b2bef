#!/usr/bin/env bash
# Forwarded clock phases through resets
set -uo pipefail

if [ "${2:-}" = "--netlist" ] && [ $# -ne 3 ]; then
  echo "usage: $0 OUT_DIR [RTL_PATCH | --netlist NETLIST.v]" >&2
  exit 2
fi
out=${1:-build/checks/clock_phase}
rtl_patch=${2:-}
netlist=""
if [ "$rtl_patch" = "--netlist" ]; then
  netlist=$3
  rtl_patch=""
fi
started=$SECONDS

if [ -z "$netlist" ]; then
  echo "check-clock-phase: building the RTL with tests/checks/clock_phase_tb.sv"
  tests/checks/icarus_build.sh "$out" clock_phase_tb tests/checks/clock_phase_tb.sv $rtl_patch || exit 1
else
  # Compile the netlist with the kit's cell and memory models
  # Icarus leaves the cells' specify blocks out, so the simulation has no
  # delays and every clock edge falls on its clk_core edge, as in the RTL.
  echo "check-clock-phase: building $netlist with tests/checks/clock_phase_tb.sv"
  [ -f "$netlist" ] || { echo "check-clock-phase: FAIL, no netlist $netlist"; exit 1; }
  [ -n "${PDK_ROOT:-}" ] || { echo "check-clock-phase: FAIL, PDK_ROOT is not set"; exit 1; }
  command -v iverilog >/dev/null || { echo "check-clock-phase: FAIL, iverilog is not installed"; exit 1; }
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models="$models $srams/$macro.v"
  done
  rm -rf "$out"
  mkdir -p "$out"
  iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s clock_phase_tb "$netlist" $models \
    -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" tests/checks/clock_phase_tb.sv > "$out/iverilog.log" 2>&1 \
    || { grep -v "sorry:" "$out/iverilog.log" | head -20; echo "check-clock-phase: FAIL, iverilog could not compile $netlist"; exit 1; }
fi

# Run and judge the last line
echo "check-clock-phase: simulating"
timeout 300 vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ]; then
  echo "check-clock-phase: FAIL, vvp stopped with status $status"
  exit 1
fi
if ! grep -q '^CLOCK PHASE PASS$' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
  echo "check-clock-phase: FAIL after $((SECONDS - started)) s, see $out/sim.log"
  exit 1
fi
echo "check-clock-phase: PASS after $((SECONDS - started)) s"
