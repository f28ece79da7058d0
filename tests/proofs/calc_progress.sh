#!/bin/sh
# Proof that loading u_trb's calc_progress in every cycle, not only in
# SEQ_CALC, leaves every value that is read from it unchanged.
# usage: [PROOF_RTL=folder] [PROOF_BUILD=folder] tests/proofs/calc_progress.sh
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${PROOF_RTL:-$root/rtl}" && pwd) || exit 1
work=${PROOF_BUILD:-$root/build/proofs}/calc_progress
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# calc_progress is read only on io_write and by the queues' push_bytes, and
# a new use must be weighed before the proof counts
uses=$(grep -c 'calc_progress' "$rtl/usbd_trb.sv")
if [ "$uses" -ne 5 ]; then
  echo "FAIL: $rtl/usbd_trb.sv names calc_progress on $uses lines, not 5"
  exit 1
fi

# the submodules stand as empty modules, so their outputs are free; release
# 1.1 adds the acknowledgement list
modules="usbd_trb_park usbd_sram_256x128 usbd_trb_load usbd_trb_queue usbd_trb_event"
if [ -f "$rtl/usbd_trb_ack.sv" ]; then
  modules="$modules usbd_trb_ack"
fi
for module in $modules; do
  sed -n '1,/^);/p' "$rtl/$module.sv"
  printf 'endmodule\n\n'
done > stubs.sv

# Yosys's SystemVerilog reader takes no concurrent assertions, so the copies
# leave them out
python3 - "$rtl" <<'EOF'
import re
import sys

folder = sys.argv[1]
load = "      calc_progress <= read_progress + {13'd0, next_len};\n"
prop = """
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  always @(posedge clk) begin
    if (started && !rst && seq_state == SEQ_WRITE && !seq_no_trb) begin
      assert (calc_progress == read_progress + {13'd0, next_len});
    end
  end

endmodule
"""
every_cycle = """
  always_ff @(posedge clk) begin
    calc_progress <= read_progress + {13'd0, next_len};
  end
"""

def without_assertions(text):
    return re.sub(r"\n\s*\w+\s*:\s*assert property\s*\(.*?\);", "\n", text, flags=re.S)

pkg = without_assertions(open(folder + "/usbd_pkg.sv").read())
open("usbd_pkg.sv", "w").write(pkg)
rtl = without_assertions(open(folder + "/usbd_trb.sv").read())
if rtl.count(load) != 1:
    sys.exit("FAIL: the load of calc_progress in SEQ_CALC was not found")
end = rtl.rstrip().rfind("endmodule")
variants = {
    "rtl": rtl[:end],
    "every_cycle": rtl.replace(load, "")[:end - len(load)] + every_cycle,
    "never_loaded": rtl.replace(load, "")[:end - len(load)],
}
for name, text in variants.items():
    open("usbd_trb_%s.sv" % name, "w").write(text + prop)
EOF
test $? -eq 0 || exit 1

status=0
# The spoiled copy is searched for 10 cycles from reset, which reach
# SEQ_WRITE, so that its failure is a trace and not a failed induction.
for variant in rtl every_cycle never_loaded; do
  mode=prove
  depth=3
  if [ $variant = never_loaded ]; then
    mode=bmc
    depth=10
  fi
  cat > $variant.sby <<EOF
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang --top usbd_trb usbd_pkg.sv stubs.sv usbd_trb_$variant.sv
prep -top usbd_trb
setundef -undriven -anyseq

[files]
usbd_pkg.sv
stubs.sv
usbd_trb_$variant.sv
EOF
  sby -f $variant.sby > $variant.log 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $variant.log)
  case "$variant $verdict" in
    "never_loaded FAIL") echo "$variant: fails as it must" ;;
    "rtl PASS"|"every_cycle PASS") echo "$variant: proved" ;;
    *) echo "$variant: ${verdict:-no verdict} (see $work/$variant.log)"; status=1 ;;
  esac
done
exit $status
