#!/usr/bin/env python3
"""Copy a netlist with one register fed from its own output and its set and reset held off, so it keeps its unknown start."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spoil_netlist.py NETLIST REGISTER SPOILED")
    source, register, target = sys.argv[1:]
    text = open(source).read()

    # the name may carry the suffix that synthesis adds
    pattern = re.compile(r"^(\s*\w+\s+)(\\" + re.escape(register) + r"\S*|" + re.escape(register)
                         + r")(\s*\()(.*?)(\);)", re.M | re.S)
    found = [m for m in pattern.finditer(text)]
    if len(found) != 1:
        sys.exit(f"spoil_netlist: {len(found)} instances named {register}, not one")
    instance = found[0]
    pins = instance.group(4)

    output = re.search(r"\.(QN?)\s*\(\s*([^)\s]+)\s*\)", pins)
    if not output or not re.search(r"\.D\s*\(", pins):
        sys.exit(f"spoil_netlist: {instance.group(2)} has no D and Q or QN pin")
    spoiled = re.sub(r"\.D\s*\(\s*[^)]*\)", f".D({output.group(2)})", pins)
    spoiled = re.sub(r"\.(SETN|RESETN)\s*\(\s*[^)]*\)", r".\1(1'b1)", spoiled)

    with open(target, "w") as out:
        out.write(text[:instance.start(4)] + spoiled + text[instance.end(4):])
    print(f"spoiled: {instance.group(2).strip()} takes D from its own {output.group(1)} "
          f"({output.group(2)}), set and reset held off")


if __name__ == "__main__":
    main()
