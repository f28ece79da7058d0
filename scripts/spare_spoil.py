#!/usr/bin/env python3
"""Copy a DEF without the spare groups of one region, which the spare check must fail on spread.

usage: spare_spoil.py DEF OUT --region NAME --lefs LEF... --cells flow/spare_cells.tcl
"""
import re
import sys

import spare_check


def main():
    parser = spare_check.arguments_parser()
    parser.add_argument("output", metavar="OUT")
    parser.add_argument("--region", required=True)
    arguments = parser.parse_args()
    region = {name.lower(): name for name in spare_check.REGION_NAMES}.get(arguments.region.lower())
    if region is None:
        raise SystemExit(f"unknown region {arguments.region}, not one of {', '.join(spare_check.REGION_NAMES)}")

    try:
        masters, sites, kinds, counts, group_rows, layout = spare_check.load(arguments)
        cell_regions = spare_check.clock_regions(layout, masters)
    except spare_check.CheckError as error:
        raise SystemExit(str(error))
    placed = spare_check.boxes(layout, masters)
    middle = spare_check.centres(placed)
    groups, strays = spare_check.spare_groups(layout, kinds)
    logic, _ = spare_check.standard_cells(layout, masters)
    group_centres = {group: spare_check.group_centre(members, placed) for group, members in groups.items()}
    regions = spare_check.group_regions(group_centres, logic, layout, middle, cell_regions)
    removed_groups = [group for group in groups if regions[group] == region]
    if not removed_groups:
        raise SystemExit(f"no spare group in region {region}")
    removed = {layout.names[index] for group in removed_groups for index, _, _ in groups[group]}
    removed_nets = {group + suffix for group in removed_groups for suffix in ("_lo", "_hi")}

    # copy, section by section
    lines = open(arguments.def_file).read().split("\n")
    output = []
    section = None
    statement = []
    kept = 0
    head = None
    dropped_components = dropped_nets = cut_pins = 0
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def finish(text_lines):
        nonlocal kept, dropped_components, dropped_nets, cut_pins
        words = text_lines[0].split()
        name = words[1]
        if section == "COMPONENTS":
            if name in removed:
                dropped_components += 1
                return
        elif name in removed_nets:
            dropped_nets += 1
            return
        elif any(instance in removed for instance, _ in connection.findall(" ".join(text_lines))):
            text_lines = [connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
                          for line in text_lines]
            cut_pins += 1
        kept += 1
        output.extend(text_lines)

    for line in lines:
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                head = len(output)
                kept = 0
                output.append(line)
                continue
            if "spare_" in line and any(name in line for name in removed):
                raise SystemExit(f"a removed spare is named outside COMPONENTS and NETS: {stripped[:80]}")
            output.append(line)
            continue
        if stripped == "END " + section:
            if statement:
                raise SystemExit(f"unfinished statement in {section}")
            output[head] = re.sub(r"\d+", str(kept), output[head], count=1)
            output.append(line)
            section = None
            continue
        statement.append(line)
        if stripped.endswith(";"):
            finish(statement)
            statement = []

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"{arguments.output}: removed {len(removed_groups)} groups of region {region} "
          f"({', '.join(removed_groups)}), {dropped_components} components, {dropped_nets} tie nets, "
          f"and spare pins from {cut_pins} other nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
