#!/usr/bin/env bash
# Run the jd_feedback unit test (SIM=verilator or icarus, SEED=N, RTL_DIR=another RTL folder, OUT_DIR=build folder)
set -euo pipefail

name=jd_feedback
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
sim=${SIM:-verilator}
seed=${SEED:-1}
out=${OUT_DIR:-$root/build/feedback/unit}/$sim
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=("$here/tb_$name.sv" "$rtl"/jd_feedback*.sv "$rtl/jd_symbol_out.sv" "$rtl/jd_clock_gate.sv")

mkdir -p "$out"
test -f "$cells/sg13g2_stdcell.v" || { echo "kit cell models not found in $cells"; exit 1; }
echo "Building tb_$name with $sim"
if [ "$sim" = icarus ]; then
  # Take the one cell from the kit's file, which Icarus cannot read whole (ifnone on edge paths)
  { echo '`timescale 1ns/10ps'; sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"; } > "$out/sg13g2_slgcp_1.v"
  grep -q endmodule "$out/sg13g2_slgcp_1.v" || { echo "sg13g2_slgcp_1 not found in the kit"; exit 1; }
  iverilog -g2012 -o "$out/tb.vvp" "${sources[@]}" "$out/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
  echo "Running with seed $seed"
  vvp -n "$out/tb.vvp" +seed="$seed" | tee "$out/run.log"
else
  # Keep the reference loops rolled, which would otherwise unroll into a very large model
  verilator --binary --timing --assert -j 2 --unroll-count 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --top-module "tb_$name" -Mdir "$out/obj" "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  echo "Running with seed $seed"
  "$out/obj/Vtb_$name" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | tee "$out/run.log"
fi
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
