#!/bin/sh
# Build and run the packet buffer's unit testbench in Verilator.
# usage: tests/unit/buf/run.sh [TESTS] [SEEDS]
set -e
tests=${1:-"streams random alloc"}
seeds=${2:-"1 2 3 4"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit-buf
mkdir -p "$work"
cd "$root"
rtl="rtl/usbd_pkg.sv rtl/usbd_sram_256x64.sv rtl/usbd_macro_clock_gate.sv tb/usbd_tb_cells.v sim/fakeram_256x64.v rtl/usbd_buf_free.sv rtl/usbd_buf.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
  -Mdir "$work/obj" $rtl tests/unit/buf/usbd_buf_tb.sv --top-module usbd_buf_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
fail=0
for test in $tests; do
  for seed in $seeds; do
    log="$work/$test-$seed.log"
    "$work/obj/Vusbd_buf_tb" +test=$test +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR\|%Error" "$log"; then
      echo "$test seed $seed: pass"
    else
      echo "$test seed $seed: FAIL (see $log)"
      fail=1
    fi
  done
done
exit $fail
