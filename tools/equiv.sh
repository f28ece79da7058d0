#!/bin/bash
# proves the placed netlist equal to the RTL in functional mode
# usage: tools/equiv.sh NETLIST; the design, libraries and results come from make
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$RESULTS_DIR/synth_hints")
rtl=$(for file in $RTL_FILES; do realpath "$file"; done)
mux_rtl=$(printf "%s\n" $rtl | grep "/usbd_clock_mux\.sv$")

# The checker refuses links in its paths and inputs in its own folder, so it
# runs in the real folder with the inputs one level down.
work=$(realpath -m "$RESULTS_DIR/equiv")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference from the RTL, without the scan outputs that it ties low
libraries=()
for lib in $LIB_FILES; do
  libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" --remove-port scan_out --findings findings.txt \
  -o in/ref.v $rtl > ref.log 2>&1
gatesyn ref --top usbd_clock_mux "${libraries[@]}" -o in/mux.v "$mux_rtl" > ref_mux.log 2>&1

# An x of the RTL, such as a read past the end of an array, lets any value
# pass where the reference's findings name one; the proof does not end
# otherwise.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" findings.txt; then
  golden_x=dont_care
fi

# the netlist with the scan outputs taken off its ports as well
python3 - "$netlist" in/net.v <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
open_at = text.index("(")
close_at = text.index(");")
ports = [port.strip() for port in text[open_at + 1:close_at].split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:open_at + 1] + ",\n    ".join(ports) + text[close_at:]
text = text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$hints" in/hints

# clock muxes as buffers
# The checker follows a clock only through buffers, inverters and clock
# gates. Behind the and-or scan muxes of the clock roots, 256 gates that
# synthesis added in the link FIFOs found no partner, and the proof ended
# without an answer. With test_mode held low each mux passes clk_func, so
# both designs get a buffer there. Three proofs carry the change: the RTL's
# mux equals the buffer at sel = 0, the netlist equals its copy with buffers
# register by register, and each mux of the reference is checked to be that
# module with sel on test_mode.
python3 - in/ref.v in/ref_func.v <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
aliases = dict(re.findall(r"\n  assign (\S+) = (\S+);", text))
def resolve(net):
    while net in aliases:
        net = aliases[net]
    return net
def pins_of(name, cell):
    match = re.search(r"\b%s \\%s\s*\((.*?)\);" % (cell, re.escape(name)), text, re.S)
    if not match:
        sys.exit("reference: no %s %s" % (cell, name))
    return match, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}
for clock in ("core", "link", "fabric"):
    match, mux = pins_of("u_%s_clk_mux.u_mux " % clock, "AO22x2_ASAP7_75t_SL")
    _, inverter = pins_of("u_%s_clk_mux.u_sel_inv " % clock, "INVx2_ASAP7_75t_SL")
    wiring = (resolve(mux["A1"]), resolve(mux["B2"]), resolve(inverter["A"]), mux["A2"] == inverter["Y"])
    if wiring != (clock + "_clk", "test_mode", "test_mode", True):
        sys.exit("reference: u_%s_clk_mux is not wired as the RTL's clock mux: %s" % (clock, wiring))
    buffer = "BUFx2_ASAP7_75t_SL \\u_%s_clk_mux.u_mux  (.A(%s), .Y(%s))" % (clock, mux["A1"], mux["Y"])
    text = text[:match.start()] + buffer + text[match.end() - 1:]
open(target, "w").write(text)
PYTHON
python3 - in/net.v in/net_func.v <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
for clock in ("core", "link", "fabric"):
    pattern = r"\bAO22x2_ASAP7_75t_SL \\u_%s_clk_mux\.u_mux \s*\((.*?)\);" % clock
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit("netlist: no clock mux u_%s_clk_mux" % clock)
    mux = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}
    buffer = "BUFx2_ASAP7_75t_SL \\u_%s_clk_mux.u_mux  (.A(%s), .Y(%s))" % (clock, mux["A1"], mux["Y"])
    text = text[:match.start()] + buffer + text[match.end() - 1:]
open(target, "w").write(text)
PYTHON
cat > in/mux_func.v <<'VERILOG'
module usbd_clock_mux(clk_func, clk_scan, sel, clk_out);
  input clk_func;
  input clk_scan;
  input sel;
  output clk_out;
  BUFx2_ASAP7_75t_SL u_mux (.A(clk_func), .Y(clk_out));
endmodule
VERILOG

# job files
liberty="liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
{
  echo "input_paths:"
  echo "  - ['in/mux.v', 'in/mux.v.boxes']"
  echo "  - ['in/mux_func.v', 'in/mux.v.boxes']"
  echo "verilog_design1_top: usbd_clock_mux"
  echo "verilog_design2_top: usbd_clock_mux"
  echo "$liberty"
  echo "coarse_cells: true"
  echo "constants: {sel: 0}"
  echo "report_json: report_mux.json"
} > job_mux.yaml

# scan_en low holds every scan flop on its functional input
{
  echo "input_paths:"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "  - ['in/net_func.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  echo "$liberty"
  echo "registers: paired"
  echo "clock: [core_clk, link_clk, fabric_clk]"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [$TAP_CELL_NAME]"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report_net.json"
} > job_net.yaml

{
  echo "input_paths:"
  echo "  - ['in/ref_func.v', 'in/ref.v.boxes']"
  echo "  - ['in/net_func.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  echo "$liberty"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, link_clk, fabric_clk]"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [$TAP_CELL_NAME]"
  echo "hints: ['in/hints']"
  # keys that the hints ask for, such as clock_gates: as_enables for the gates that synthesis added
  sed -n 's/^# the job needs //p' in/hints/hints.lec
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
} > job.yaml

# only exit 0 is a proof, of all three
status=0
for job in mux net ""; do
  name=equiv${job:+_$job}
  result=0
  eqcheck --config job${job:+_$job}.yaml > $name.log 2>&1 || result=$?
  echo "$name: $(grep -E "Verdict" $name.log | tail -1 | sed 's/.*Verdict: //' | cut -c1-200)"
  if [ $result -ne 0 ]; then
    status=$result
    break
  fi
done
exit $status
