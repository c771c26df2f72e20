#!/bin/sh
# Build and run the slot control test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/slot/jd_scheduler
mkdir -p "$out"
echo "building in $out"
verilator --binary --timing -j 2 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module tb_jd_scheduler --Mdir "$out" -o sim \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$rtl/jd_clock_gate.sv" "$rtl/jd_sample_writer.sv" "$rtl/jd_feedback_adder.sv" "$rtl/jd_response_builder.sv" \
  "$rtl/jd_scheduler.sv" "$root/tests/unit/jd_scheduler/tb_jd_scheduler.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
echo "running"
"$out/sim" | tee "$out/run.log" | grep -v '^- '
tail -n 20 "$out/run.log" | grep -q ' passed, 0 failed'
