#!/bin/bash
# proves the placed netlist equal to the RTL in functional mode
# usage: tools/equiv.sh NETLIST; the design, libraries and results come from make
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$RESULTS_DIR/synth_hints")
rtl=$(for file in $RTL_FILES; do realpath "$file"; done)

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

# scan_en low holds every scan flop on its functional input
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, link_clk, fabric_clk, scan_clk]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [$TAP_CELL_NAME]"
  echo "hints: ['in/hints']"
  # keys that the hints ask for, such as clock_gates: as_enables for the gates that synthesis added
  sed -n 's/^# the job needs //p' in/hints/hints.lec
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
} > job.yaml

# only exit 0 is a proof
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -E "Verdict|EQUIVALENT" equiv.log | tail -2
exit $status
