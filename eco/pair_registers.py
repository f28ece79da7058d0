"""Copies of two netlists in which every register has a partner of the same name.

Synthesis names a register after the RTL and the kind of flop that it
inferred, so a register whose reset or enable is now read another way comes
back under a new suffix: such a pair is renamed in the old copy. A register
found in one netlist only is taken out, and its output becomes an input port
that both copies get.
"""

import argparse
import re

INSTANCE = re.compile(r"^ *(\S+) +(\\\S+ |[\w$]+) *\((.*?)\);\n", re.S | re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def registers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if SEQUENTIAL.match(match.group(1)):
            found[match.group(2).strip().lstrip("\\")] = match
    return found


def cut(text, found, names, inputs):
    pieces = []
    assigns = []
    last = 0
    for name in sorted(names, key=lambda name: found[name].start()):
        match = found[name]
        pins = dict(PIN.findall(match.group(3)))
        output = pins.get("QN") or pins.get("Q")
        pieces.append(text[last:match.start()])
        last = match.end()
        if output:
            assigns.append(f"  assign {output} = {inputs[name]};\n")
    pieces.append(text[last:])
    text = "".join(pieces)

    header = text.index(");")
    text = text[:header] + "".join(f", {port}" for port in inputs.values()) + text[header:]
    body = text.index(";", header) + 1
    text = text[:body] + "\n" + "".join(f"  input {port};\n" for port in inputs.values()) + text[body:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(assigns) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("old_copy")
    parser.add_argument("new_copy")
    parser.add_argument("list")
    arguments = parser.parse_args()

    old_text = open(arguments.old).read()
    new_text = open(arguments.new).read()
    old_registers = registers(old_text)
    new_registers = registers(new_text)
    gone = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))

    bases = {}
    for side, names in (("gone", gone), ("added", added)):
        for name in names:
            bases.setdefault(SUFFIX.sub("", name), {}).setdefault(side, []).append(name)
    renamed = sorted((sides["gone"][0], sides["added"][0]) for sides in bases.values()
                     if len(sides.get("gone", [])) == 1 and len(sides.get("added", [])) == 1)
    for old, new in sorted(renamed, key=lambda pair: old_registers[pair[0]].start(), reverse=True):
        gone.remove(old)
        added.remove(new)
        match = old_registers[old]
        old_text = old_text[:match.start(2)] + "\\" + new + " " + old_text[match.end(2):]
    old_registers = registers(old_text)
    inputs = {name: f"eco_unpaired_{index}" for index, name in enumerate(gone + added)}

    open(arguments.old_copy, "w").write(cut(old_text, old_registers, gone, inputs))
    open(arguments.new_copy, "w").write(cut(new_text, new_registers, added, inputs))
    with open(arguments.list, "w") as output:
        for name in added:
            output.write(f"new register {name}\n")
        for name in gone:
            output.write(f"gone register {name}\n")
        for old, new in renamed:
            output.write(f"renamed register {old} {new}\n")
    print(f"{len(old_registers)} registers before, {len(new_registers)} after, {len(added)} new, {len(gone)} gone,"
          f" {len(renamed)} renamed")


if __name__ == "__main__":
    main()
