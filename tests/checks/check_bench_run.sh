#!/usr/bin/env bash
# One bench run outside the sign-off command's runs
set -uo pipefail

out=${1:?output folder}
run=${2:?plusargs of the run, for example +test=manager_wait}
started=$SECONDS
mkdir -p "$out"

# Write the kit's cell models from Liberty, beside the clock gate's own model
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
  { echo "check-bench-run: FAIL, Yosys could not write the cell models, see $out/cells.log"; exit 1; }

# Build the bench from the file lists of design.json, with the memories' models
read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
read -r -a macros < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
models=("$out/cells.v" tests/checks/power_cells.v "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
  models+=("$sram_dir/$macro.v")
done
echo "check-bench-run: building $top with $(verilator --version | cut -d' ' -f1-2)"
# The C++ is built without optimization, because one build at -Os took over half an hour.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module "$top" --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$out/obj" -o bench "${models[@]}" "${files[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "check-bench-run: FAIL, the bench did not build"; exit 1; }
echo "check-bench-run: built in $((SECONDS - started)) s"

# Run it at the core period and judge the bench's last line, ahead of Verilator's summary
echo "check-bench-run: running $run"
timeout 600 "$out/obj/bench" $run +period_ns=10 > "$out/run.log" 2>&1
status=$?
last=$(grep -v '^- ' "$out/run.log" | tail -1)
grep -E 'ERROR|FAIL' "$out/run.log" | tail -20
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/run.log"; then
  echo "check-bench-run: FAIL, run $run ended with status $status and '$last', see $out/run.log"
  exit 1
fi
echo "check-bench-run: PASS, run $run after $((SECONDS - started)) s"
