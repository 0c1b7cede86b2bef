#!/usr/bin/env bash
# Register reads cut by the core reset, with its arrival skewed
set -uo pipefail

out=${1:-build/checks/read_reset}
rtl_patch=${2:-}
started=$SECONDS

echo "check-read-reset: building the RTL with tests/checks/read_reset_tb.sv"
tests/checks/icarus_build.sh "$out" read_reset_tb tests/checks/read_reset_tb.sv $rtl_patch || exit 1

# Run and judge the last line
echo "check-read-reset: simulating"
timeout 600 vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ]; then
  echo "check-read-reset: FAIL, vvp stopped with status $status"
  exit 1
fi
if ! grep -q '^READ RESET PASS$' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
  echo "check-read-reset: FAIL after $((SECONDS - started)) s, see $out/sim.log"
  exit 1
fi
echo "check-read-reset: PASS after $((SECONDS - started)) s"
