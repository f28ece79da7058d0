#!/bin/sh
# Build and run the TRB fetcher's unit testbench in Verilator.
# usage: tests/unit/trb/run.sh [TESTS] [SEEDS]
# The stress test runs once per seed, the others once.
# TRB_RTL names the RTL folder (rtl by default) and TRB_BUILD the work folder.
# A folder that holds usbd_trb_ack.sv is release 1.1, whose bench acknowledges
# the IN packets on in_note.
tests=${1:-"basic throughput event_full disable errors reconfig fetch_order park_room stale stress"}
seeds=${2:-"1 2 3 4"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
source=${TRB_RTL:-rtl}
work=${TRB_BUILD:-$root/build/unit-trb}
mkdir -p "$work"
cd "$root"
rtl="$source/usbd_pkg.sv $source/usbd_sram_256x128.sv $source/usbd_macro_clock_gate.sv tb/usbd_tb_cells.v sim/fakeram_256x128.v $source/usbd_trb_queue.sv $source/usbd_trb_load.sv $source/usbd_trb_event.sv $source/usbd_trb_park.sv $source/usbd_trb.sv"
release=
if [ -f "$source/usbd_trb_ack.sv" ]; then
  rtl="$rtl $source/usbd_trb_ack.sv"
  release=+define+USBD_1_1
fi
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $release \
  -Mdir "$work/obj" $rtl tests/unit/trb/usbd_trb_tb.sv --top-module usbd_trb_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
fail=0
for test in $tests; do
  runs=1
  [ "$test" = stress ] && runs=$seeds
  for seed in $runs; do
    log="$work/$test-$seed.log"
    start=$(date +%s.%N)
    "$work/obj/Vusbd_trb_tb" +test=$test +seed=$seed +verilator+seed+$seed > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) $start" | awk '{ printf "%.1f", $1 - $2 }')
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
      echo "$test seed $seed: pass, $seconds s"
    else
      echo "$test seed $seed: FAIL, $seconds s (see $log)"
      fail=1
    fi
  done
done
exit $fail
