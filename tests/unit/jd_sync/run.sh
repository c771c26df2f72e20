#!/usr/bin/env bash
# Run the jd_sync unit test (SIM=verilator or icarus, SEED=N, RTL_DIR=another RTL folder)
set -euo pipefail

name=jd_sync
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
sim=${SIM:-verilator}
seed=${SEED:-1}
out=$root/build/unit/$name/$sim
sources=("$here/tb_$name.sv" "$rtl/jd_sync.sv")

mkdir -p "$out"
echo "Building tb_$name with $sim"
if [ "$sim" = icarus ]; then
  iverilog -g2012 -o "$out/tb.vvp" "${sources[@]}" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  echo "Running with seed $seed"
  vvp -n "$out/tb.vvp" +seed="$seed" | tee "$out/run.log"
else
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
    --top-module "tb_$name" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
  echo "Running with seed $seed"
  "$out/obj/Vtb_$name" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | tee "$out/run.log"
fi
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
