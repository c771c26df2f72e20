#!/usr/bin/env bash
# Run the lane unit test against its reference (SEED=N, RTL_DIR=another RTL folder, OUT_DIR=build folder)
set -euo pipefail

name=jd_lane
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
out=${OUT_DIR:-$root/build/engine/$name}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=("$here/tb_$name.sv" "$rtl/jd_lane.sv" "$rtl/jd_feedback_adder.sv" "$rtl/jd_clock_gate.sv")

mkdir -p "$out"
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v"; do
  test -f "$file" || { echo "missing $file"; exit 1; }
done
echo "Building tb_$name"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --top-module "tb_$name" -Mdir "$out/obj" "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
echo "Running with seed $seed"
"$out/obj/Vtb_$name" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
