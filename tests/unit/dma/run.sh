#!/bin/sh
# Build and run the DMA engine's unit testbench in Verilator, with the real
# buffer and reset controller around it.
# usage: tests/unit/dma/run.sh [TESTS] [SEEDS]
# The throughput test runs once, and once more with the fabric clock at 635 MHz.
# Its period is 1.5% short of two core periods, the longest at which the 128-bit
# port can move a 1,024-byte packet in 128 core cycles.
set -e
tests=${1:-"basic stress throughput resets cut_address taken"}
seeds=${2:-"1 2 3 4"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit-dma
mkdir -p "$work"
cd "$root"
rtl="rtl/usbd_pkg.sv rtl/usbd_sync_bit.sv rtl/usbd_reset_sync.sv rtl/usbd_reset_ctrl.sv rtl/usbd_async_fifo.sv
  rtl/usbd_sram_256x64.sv rtl/usbd_macro_clock_gate.sv tb/usbd_tb_cells.v sim/fakeram_256x64.v rtl/usbd_buf_free.sv rtl/usbd_buf.sv
  rtl/usbd_dma_burst.sv rtl/usbd_dma_rd.sv rtl/usbd_dma_wr.sv rtl/usbd_axi_bridge_in.sv rtl/usbd_axi_bridge_out.sv
  rtl/usbd_axi_bridge_fabric.sv rtl/usbd_axi_bridge.sv rtl/usbd_dma.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
  -Mdir "$work/obj" $rtl tests/unit/dma/axi_mem_model.sv tests/unit/dma/usbd_dma_tb.sv --top-module usbd_dma_tb \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
fail=0
run() {
  name=$1
  shift
  log="$work/$name.log"
  "$work/obj/Vusbd_dma_tb" "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR\|%Error" "$log"; then
    echo "$name: pass $(grep -h '^FIGURE' "$log")"
  else
    echo "$name: FAIL (see $log)"
    fail=1
  fi
}
for test in $tests; do
  if [ "$test" = throughput ]; then
    run throughput +test=throughput
    run throughput-635mhz +test=throughput +fabric_ps=1575
  else
    for seed in $seeds; do
      run "$test-$seed" +test=$test +seed=$seed +verilator+seed+$seed
    done
  fi
done
exit $fail
