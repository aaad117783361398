#!/usr/bin/env bash
# Usage: scripts/bench_fault.sh NAME RTL_FILE PATCH TEST
# Runs the top-level bench's TEST in Verilator on a copy of rtl/ in which
# RTL_FILE carries PATCH, a one-line fault. The exit status is the bench's:
# 0 only for BENCH PASS. The copy lives in build/bench_faults/NAME.
set -u
cd "$(dirname "$0")/.."
name=$1
file=$2
patch=$3
test=$4

dir=build/bench_faults/$name
rm -rf "$dir"
mkdir -p "$dir/rtl"
cp rtl/*.sv "$dir/rtl/"
if ! patch -s -o - "$file" "$patch" > "$dir/rtl/$(basename "$file")"; then
  echo "bench_fault: $patch does not apply to $file"
  exit 2
fi
if cmp -s "$file" "$dir/rtl/$(basename "$file")"; then
  echo "bench_fault: $patch changes nothing in $file"
  exit 2
fi

{
  echo "$dir/rtl/sbr_pkg.sv"
  for rtl in "$dir"/rtl/*.sv; do
    [ "$(basename "$rtl")" = sbr_pkg.sv ] || echo "$rtl"
  done
  echo sim/fakeram_256x128.sv
  echo sim/fakeram_256x64.sv
  echo tb/sbr_tb_pkg.sv
  echo tb/sbr_tb.sv
} > "$dir/bench.f"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
    --top-module sbr_tb --Mdir "$dir/verilator" -f "$dir/bench.f" -o sbr_tb > "$dir/build.log" 2>&1; then
  echo "bench_fault: the bench did not build (see $dir/build.log)"
  exit 2
fi

timeout 300 "$dir/verilator/sbr_tb" "+test=$test" +period_ns=0.941 > "$dir/run.log" 2>&1
grep -v '^- ' "$dir/run.log"
last=$(grep -v '^- ' "$dir/run.log" | grep -v '^$' | tail -n 1)
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/run.log"
