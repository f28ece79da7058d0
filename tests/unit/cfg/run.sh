#!/bin/sh
# Build and run the configuration decoder's unit testbench in Verilator.
# usage: tests/unit/cfg/run.sh [TESTS] [SEEDS]
tests=${1:-"registers commands irq event_full gating backlog fabric_reset reset_keeps core_reset"}
seeds=${2:-"1 2"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit-cfg
mkdir -p "$work"
cd "$root"
rtl="rtl/usbd_pkg.sv rtl/usbd_sync_bit.sv rtl/usbd_async_fifo.sv rtl/usbd_cfg_port.sv rtl/usbd_cfg.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir "$work/obj" $rtl tests/unit/cfg/usbd_cfg_tb.sv --top-module usbd_cfg_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
fail=0
for test in $tests; do
  for seed in $seeds; do
    log="$work/$test-$seed.log"
    "$work/obj/Vusbd_cfg_tb" +test=$test +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
      echo "$test seed $seed: pass"
    else
      echo "$test seed $seed: FAIL (see $log)"
      fail=1
    fi
  done
done
exit $fail
