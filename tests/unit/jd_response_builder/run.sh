#!/bin/sh
# Build and run the response builder unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/slot/jd_response_builder
mkdir -p "$out"
echo "building in $out"
verilator --binary --timing -j 2 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module tb_jd_response_builder --Mdir "$out" -o sim \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$rtl/jd_clock_gate.sv" "$rtl/jd_feedback_adder.sv" "$rtl/jd_response_builder.sv" \
  "$root/tests/unit/jd_response_builder/tb_jd_response_builder.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
echo "writing the model's buffers for the generated cases"
python3 "$root/tests/unit/jd_response_builder/model_sets.py" "$out/model_sets.txt" workload light pivots setups
echo "running"
"$out/sim" +model_sets="$out/model_sets.txt" | tee "$out/run.log" | grep -v '^- '
tail -n 20 "$out/run.log" | grep -q ' passed, 0 failed'
