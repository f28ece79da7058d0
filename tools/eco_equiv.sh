#!/bin/bash
# proves a patched layout netlist equal to a synthesis netlist in functional mode
# usage: tools/eco_equiv.sh NETLIST REFERENCE FOLDER; libraries come from make
set -euo pipefail

netlist=$(realpath "$1")
reference=$(realpath "$2")

# The checker refuses links in its paths and inputs in its own folder.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Both copies lose the scan outputs, which the reference ties low, and the
# cells without pins (taps, fill), which only slow the reading.
for pair in "$reference in/ref.v" "$netlist in/net.v"; do
  python3 - $pair <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
open_at = text.index("(")
close_at = text.index(");")
ports = [port.strip() for port in text[open_at + 1:close_at].split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:open_at + 1] + ",\n    ".join(ports) + text[close_at:]
text = re.sub(r"output\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", text, count=1)
text = re.sub(r"^\s*\w+\s+[\w$]+\s*\(\s*\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
done

# registers paired by name; scan_en low holds every scan flop on its
# functional input
{
  echo "input_paths: ['in/ref.v', 'in/net.v']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: [core_clk, link_clk, fabric_clk, scan_clk]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
} > job.yaml

# only exit 0 is a proof
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -E "Verdict" equiv.log | tail -1
exit $status
