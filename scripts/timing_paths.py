#!/usr/bin/env python3
"""Setup paths by class and by start and end unit, from the JSON that
scripts/timing_paths.tcl writes.

usage: timing_paths.py PATHS.json REPORT CSV
"""
import csv
import json
import re
import sys

PS = 1e12
UNITS_WITH_PARTS = {"u_buf", "u_dma", "u_trb", "u_txn", "u_link_rx", "u_link_tx", "u_cfg"}
END_UNIT_CLASSES = [
    ("u_buf", "crossbar"),
    ("u_txn", "transaction engine"),
    ("u_trb", "TRB fetcher"),
    ("u_dma", "DMA"),
    ("u_link", "link"),
    ("u_cfg", "configuration"),
]


def unit_of(instance):
    if not instance:
        return "port"
    parts = re.sub(r"\[\d+\]", "", instance.lstrip("\\")).split(".")
    if parts[0].startswith("clockgate"):
        return "bank gates"
    if len(parts) > 2 and parts[0] in UNITS_WITH_PARTS:
        return parts[0] + "." + parts[1]
    return parts[0]


def class_of(start, end):
    start_cell = start.get("cell", "")
    end_cell = end.get("cell", "")
    end_pin = end["pin"].rsplit("/", 1)[-1]
    end_instance = end.get("instance", "")
    if end_cell.startswith("ICG") and end_pin == "ENA":
        if end_instance.startswith("u_gate_"):
            return "enable of regional gate"
        if "u_ram_gate" in end_instance:
            return "enable of macro gate"
        return "enable of register-bank gate"
    if not start.get("instance") or not end_instance:
        return "port paths"
    if start_cell.startswith("fakeram_256x64"):
        return "bank read return"
    if end_cell.startswith("fakeram_256x64"):
        return "into banks"
    if start_cell.startswith("fakeram_256x128"):
        return "TRB cache read"
    if end_cell.startswith("fakeram_256x128"):
        return "into TRB cache"
    start_unit = unit_of(start.get("instance"))
    end_unit = unit_of(end_instance)
    if start_unit.startswith("u_buf.gen_bank") and end_unit.startswith("u_buf"):
        return "bank read return"
    for prefix, label in END_UNIT_CLASSES:
        if end_unit.startswith(prefix):
            return label
    return "other"


def latency(points):
    if not points:
        return 0.0
    return points[-1]["arrival"] - points[0]["arrival"]


def shares(check, propagated):
    """Cell and wire delay of the data path and the skew that the path
    loses, in ps. With ideal clocks the report still lists the clock
    network, which the arrival times leave out."""
    points = check["source_path"]
    launch = check.get("source_clock_path", [{"arrival": 0.0}])[-1]["arrival"] if propagated else 0.0
    cell = 0.0
    wire = 0.0
    if points[0].get("instance"):
        cell += points[0]["arrival"] - launch
    for here, there in zip(points, points[1:]):
        step = there["arrival"] - here["arrival"]
        if "capacitance" in here:
            wire += step
        else:
            cell += step
    skew = 0.0
    if propagated:
        skew = (latency(check.get("source_clock_path", [])) - latency(check.get("target_clock_path", []))
                - check.get("crpr", 0.0))
    return cell * PS, wire * PS, skew * PS


def main():
    source, report, table = sys.argv[1:4]
    # the timer's messages may fall among the report's lines
    with open(source) as handle:
        text = "".join(line for line in handle if not line.startswith("["))
    checks = json.loads(text)["checks"]
    summary = dict(line.split(None, 1) for line in open(source + ".summary").read().splitlines())

    rows = []
    for check in checks:
        points = check["source_path"]
        start, end = points[0], points[-1]
        cell, wire, skew = shares(check, summary["wires"] == "extracted")
        rows.append({
            "class": class_of(start, end),
            "start_unit": unit_of(start.get("instance")),
            "end_unit": unit_of(end.get("instance")),
            "slack_ps": check["slack"] * PS,
            "cell_ps": cell,
            "wire_ps": wire,
            "skew_ps": skew,
            "start": check["startpoint"],
            "end": check["endpoint"],
        })

    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["class"])
        writer.writeheader()
        for row in rows:
            writer.writerow({key: round(value, 1) if isinstance(value, float) else value for key, value in row.items()})

    out = []
    failing = [row for row in rows if row["slack_ps"] < 0]
    out.append(f"{summary['mode']} mode, slow corner, {summary['wires']} wires, {summary['cells']} cells")
    out.append(f"setup wns {float(summary['wns']):.1f} ps, tns {float(summary['tns']):.1f} ps, "
               f"{len(failing)} failing endpoints, {len(rows)} endpoints listed")
    out.append("")

    def group(key, title):
        buckets = {}
        for row in rows:
            buckets.setdefault(key(row), []).append(row)
        out.append(f"{title}")
        out.append(f"  {'':44s} {'failing':>7s} {'tns':>9s} {'worst':>7s} {'listed':>6s}"
                   f" {'cell':>6s} {'wire':>6s} {'skew':>6s}  (mean ps of the paths listed)")
        for name, members in sorted(buckets.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
            count = len(members)
            bad = [r for r in members if r["slack_ps"] < 0]
            out.append(f"  {name:44s} {len(bad):7d} {sum(r['slack_ps'] for r in bad):9.1f}"
                       f" {min(r['slack_ps'] for r in members):7.1f} {count:6d}"
                       f" {sum(r['cell_ps'] for r in members) / count:6.1f}"
                       f" {sum(r['wire_ps'] for r in members) / count:6.1f}"
                       f" {sum(r['skew_ps'] for r in members) / count:6.1f}")
        out.append("")

    group(lambda row: row["class"], "by class")
    group(lambda row: f"{row['start_unit']} -> {row['end_unit']}", "by start and end unit")

    out.append("worst path of each class: slack, cell, wire, skew (ps), start, end")
    seen = set()
    for row in rows:
        if row["class"] in seen:
            continue
        seen.add(row["class"])
        out.append(f"  {row['class']:30s} {row['slack_ps']:7.1f} {row['cell_ps']:6.1f} {row['wire_ps']:6.1f}"
                   f" {row['skew_ps']:6.1f}  {row['start']} -> {row['end']}")
    out.append("")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
