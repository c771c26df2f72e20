#!/bin/sh
# Build and run the sample writer unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/slot/jd_sample_writer
mkdir -p "$out"
echo "building in $out"
verilator --binary --timing -j 2 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_jd_sample_writer --Mdir "$out" -o sim \
  "$rtl/jd_sample_writer.sv" \
  "$root/tests/unit/jd_sample_writer/tb_jd_sample_writer.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
echo "running"
"$out/sim" | tee "$out/run.log" | grep -v '^- '
tail -n 20 "$out/run.log" | grep -q ' passed, 0 failed'
