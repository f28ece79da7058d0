#!/bin/sh
# Build and run one unit testbench of the link units in Verilator.
# usage: [RTL_COPY=file] [UNIT_BUILD=folder] tests/unit/link/run.sh BENCH [SEEDS]
#   BENCH: reset_ctrl, link_rx, link_tx
#   RTL_COPY: a file that takes the place of the rtl/ file of the same name
#   UNIT_BUILD: build folder, build/unit-link unless given
set -e
bench=$1
seeds=${2:-"1 2 3 4 5 6 7 8"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit-link}/$bench
mkdir -p "$work"
cd "$root"
rtl="rtl/usbd_pkg.sv rtl/usbd_sync_bit.sv rtl/usbd_reset_sync.sv rtl/usbd_async_fifo.sv"
# The reset controller starts from random register values. The units start
# from zeros, because their assertions watch state that is random until the
# core reset arrives.
start=0
case $bench in
  reset_ctrl) rtl="$rtl rtl/usbd_reset_ctrl.sv"; start=2 ;;
  link_rx) rtl="$rtl rtl/usbd_reset_ctrl.sv $(ls rtl/usbd_link_rx*.sv | tr "\n" " ")" ;;
  link_tx) rtl="$rtl rtl/usbd_reset_ctrl.sv $(ls rtl/usbd_link_tx*.sv | tr "\n" " ")" ;;
esac
if [ -n "$RTL_COPY" ]; then
  original=rtl/$(basename "$RTL_COPY")
  case " $rtl " in
    *" $original "*) rtl=$(echo " $rtl " | sed "s| $original | $RTL_COPY |") ;;
    *) echo "$bench: $original is not one of the bench's files"; exit 1 ;;
  esac
fi
verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -Mdir "$work/obj" $rtl "tests/unit/link/${bench}_tb.sv" --top-module "${bench}_tb" > "$work/build.log" 2>&1 \
  || { echo "$bench: build failed (see $work/build.log)"; exit 1; }
fail=0
for seed in $seeds; do
  "$work/obj/V${bench}_tb" +seed=$seed +verilator+rand+reset+$start +verilator+seed+$seed > "$work/seed$seed.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$work/seed$seed.log" && ! grep -q "BENCH FAIL" "$work/seed$seed.log"; then
    echo "$bench seed $seed: pass"
  else
    echo "$bench seed $seed: FAIL (see $work/seed$seed.log)"
    fail=1
  fi
done
exit $fail
