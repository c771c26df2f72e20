#!/usr/bin/env bash
# Run the lane array against the model op by op (CASES="full light pivots", SEED=N, RTL_DIR=another RTL folder, OUT_DIR=build folder)
set -euo pipefail

name=jd_lane_array
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cases=${CASES:-full light pivots}
seed=${SEED:-1}
out=${OUT_DIR:-$root/build/engine/$name}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$here/tb_$name.sv" "$rtl/jd_lane_array.sv" "$rtl/jd_job_table.sv" "$rtl/jd_lane.sv" "$rtl/jd_feedback_adder.sv" "$rtl/jd_rsqrt.sv"
         "$rtl/jd_clock_gate.sv" "$rtl/jd_sram_512x64.sv" "$rtl/jd_sram_256x64.sv"
         "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
         "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

mkdir -p "$out"
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v"; do
  test -f "$file" || { echo "missing $file"; exit 1; }
done
echo "Checking the job table against the model's program"
python3 "$root/model/make_job_table.py" --check
for case in $cases; do
  python3 "$here/make_case.py" "$case" "$out/$case"
done
echo "Building tb_$name"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --top-module "tb_$name" -Mdir "$out/obj" "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
status=0
for case in $cases; do
  echo "Running case $case"
  "$out/obj/Vtb_$name" +verilator+rand+reset+2 +verilator+seed+"$seed" +case="$out/$case" | tee "$out/$case/run.log"
  grep -q "^[0-9]* passed, 0 failed$" "$out/$case/run.log" || status=1
done
exit $status
