#!/bin/sh
# Build and run the TRB fetcher's unit testbench in Verilator.
# usage: tests/unit/trb/run.sh [TESTS] [SEEDS]
# The stress test runs once per seed, the others once.
tests=${1:-"basic throughput event_full disable errors reconfig fetch_order stress"}
seeds=${2:-"1 2 3 4"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit-trb
mkdir -p "$work"
cd "$root"
rtl="rtl/usbd_pkg.sv rtl/usbd_sram_256x128.sv sim/fakeram_256x128.v rtl/usbd_trb_queue.sv rtl/usbd_trb_load.sv rtl/usbd_trb_event.sv rtl/usbd_trb_park.sv rtl/usbd_trb.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir "$work/obj" $rtl tests/unit/trb/usbd_trb_tb.sv --top-module usbd_trb_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
fail=0
for test in $tests; do
  runs=1
  [ "$test" = stress ] && runs=$seeds
  for seed in $runs; do
    log="$work/$test-$seed.log"
    "$work/obj/Vusbd_trb_tb" +test=$test +seed=$seed +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
      echo "$test seed $seed: pass"
    else
      echo "$test seed $seed: FAIL (see $log)"
      fail=1
    fi
  done
done
exit $fail
