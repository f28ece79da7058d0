"""Scan chains of a routed netlist, traced from scan_in[i] to scan_out[i]."""

import argparse
import json
import re
import sys

from netlist import Netlist

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Aliases:
    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root


def trace(netlist, index):
    aliases = Aliases(netlist.assigns)
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell) and "SI" in pins:
            loads.setdefault(aliases.find(pins["SI"]), []).append((name, "SI"))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
            loads.setdefault(aliases.find(pins["A"]), []).append((name, "A"))

    def reach(net, invert):
        """Scan inputs and the scan output reached from net through buffers and inverters."""
        found = []
        if net == aliases.find(f"scan_out[{index}]"):
            found.append(("scan_out", invert))
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if pin == "SI":
                found.append((name, invert))
            elif "Y" in pins:
                found.extend(reach(aliases.find(pins["Y"]), invert ^ bool(INVERTER.match(cell))))
        return found

    flops = []
    seen = set()
    net = aliases.find(f"scan_in[{index}]")
    invert = False
    while True:
        found = reach(net, invert)
        if len(found) != 1:
            after = flops[-1] if flops else f"scan_in[{index}]"
            targets = ", ".join(name for name, _ in found[:3]) or "nothing"
            raise SystemExit(f"chain {index}: {after} reaches {len(found)} scan inputs or outputs ({targets})")
        name, invert = found[0]
        if name == "scan_out":
            return flops, invert
        if name in seen:
            raise SystemExit(f"chain {index}: loops back to {name}")
        seen.add(name)
        flops.append(name)
        cell, pins = netlist.instances[name]
        if "QN" in pins:
            net, invert = aliases.find(pins["QN"]), not invert
        elif "Q" in pins:
            net = aliases.find(pins["Q"])
        else:
            raise SystemExit(f"chain {index}: {name} drives nothing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("plusargs")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if netlist.modules != 1:
        sys.exit(f"{arguments.netlist}: {netlist.modules} modules, a flat netlist has one")
    count = netlist.ports.get("scan_in", ("input", 0))[1]
    if count == 0 or netlist.ports.get("scan_out", ("output", 0))[1] != count:
        sys.exit(f"{arguments.netlist}: scan_in and scan_out differ or are missing")

    chains = []
    for index in range(count):
        flops, invert = trace(netlist, index)
        chains.append({"index": index, "length": len(flops), "invert": int(invert), "flops": flops})
        print(f"chain {index}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}")

    # spare flops stand on no chain until a fix joins them
    spares = sum(1 for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and name.startswith("spare_"))
    scan_flops = sum(1 for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and not name.startswith("spare_"))
    print(f"{spares} spare scan flops on no chain")
    chained = sum(chain["length"] for chain in chains)
    print(f"{chained} of {scan_flops} scan flops in {count} chains")
    if chained != scan_flops:
        sys.exit(f"{scan_flops - chained} scan flops are in no chain")

    with open(arguments.chains, "w") as output:
        json.dump({"netlist": arguments.netlist, "chains": chains}, output, indent=1)
    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(f"+length{c['index']}={c['length']} +invert{c['index']}={c['invert']}" for c in chains))
        output.write("\n")


if __name__ == "__main__":
    main()
