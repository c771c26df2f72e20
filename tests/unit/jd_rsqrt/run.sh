#!/usr/bin/env bash
# Run the reciprocal square root against the model for every 16-bit pivot (RTL_DIR=another RTL folder, OUT_DIR=build folder)
set -euo pipefail

name=jd_rsqrt
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/engine/$name}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=("$here/tb_$name.sv" "$rtl/jd_rsqrt.sv" "$rtl/jd_clock_gate.sv")

mkdir -p "$out"
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v"; do
  test -f "$file" || { echo "missing $file"; exit 1; }
done
python3 "$here/make_vectors.py" "$out/vectors.txt"
echo "Building tb_$name"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --top-module "tb_$name" -Mdir "$out/obj" "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
echo "Running"
"$out/obj/Vtb_$name" +verilator+rand+reset+2 +vectors="$out/vectors.txt" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
