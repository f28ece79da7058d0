#!/bin/bash
# lists the points whose function differs between two synthesis netlists
# usage: tools/eco_points.sh OLD.v NEW.v POINTS; libraries and results come from make
set -euo pipefail

old=$(realpath "$1")
new=$(realpath "$2")
points=$(realpath -m "$3")
here=$(realpath "$(dirname "$0")/..")

# The checker refuses links in its paths and inputs in its own folder.
work=$(realpath -m "$ECO_RESULTS/points")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# registers on one side only become inputs of both copies
python3 "$here/eco/pair_registers.py" "$old" "$new" in/old.v in/new.v registers.txt

# A sweep with registers paired by name gives every point that is not
# proved equal, as differing or undecided, instead of a first difference.
{
  echo "input_paths: ['in/old.v', 'in/new.v']"
  echo "verilog_design1_top: $DESIGN_NAME"
  echo "verilog_design2_top: $DESIGN_NAME"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: [core_clk, link_clk, fabric_clk, scan_clk]"
  echo "control_rule: off"
  echo "search: points"
  echo "max_reported_differences: 1000000"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
} > job.yaml

status=0
eqcheck --config job.yaml > points.log 2>&1 || status=$?
grep -E "Verdict" points.log | tail -1

# Exit 0 leaves no point; exit 2 with points left lists them. Anything else
# is a failure, as is a point that cannot be named.
python3 - "$status" report.json in/new.v registers.txt "$points" <<'PYTHON'
import json, re, sys
status, report, netlist, registers, points = sys.argv[1:]
status = int(status)
report = json.load(open(report))
reasons = {reason["code"]: reason for reason in report.get("reasons", [])}
if status == 0:
    objects = []
elif status == 2 and set(reasons) == {"points-left"}:
    objects = reasons["points-left"]["objects"]
    if len(objects) != reasons["points-left"]["objects_count"]:
        sys.exit("the checker listed only part of the points")
else:
    sys.exit(f"no list of points: exit {status}, {report.get('why')}")

text = open(netlist).read()
outputs = set()
for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
    if match.group(1):
        high, low = int(match.group(2)), int(match.group(3))
        outputs.update(f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    else:
        outputs.add(match.group(4))
instances = {name.lstrip("\\") for name in re.findall(r"^\s*\S+\s+(\\\S+|[\w$]+)\s*\(", text, re.M)}

lines = []
for entry in objects:
    state, name = entry.split(" ", 1)
    state = "differs" if state == "differs" else "undecided"
    if name.endswith(":data"):
        lines.append(f"{state} data {name[:-5]}")
    elif ":" in name:
        sys.exit(f"point of an unknown kind: {entry}")
    elif name in outputs:
        lines.append(f"{state} port {name}")
    else:
        owner = max((name[:cut] for cut in range(len(name)) if name[cut] == "." and name[:cut] in instances),
                    key=len, default=None)
        if owner is None:
            sys.exit(f"point not found in the netlist: {entry}")
        lines.append(f"{state} pin {owner} {name[len(owner) + 1:]}")
with open(points, "w") as output:
    output.write("".join(line + "\n" for line in sorted(lines)))
    output.write(open(registers).read())
print(f"{len(lines)} points differ or are undecided")
PYTHON
