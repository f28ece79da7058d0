import re
import sys


def fail(message):
    sys.exit("FAIL: " + message)


# Yosys's SystemVerilog reader takes no concurrent assertions
def without_assertions(text):
    return re.sub(r"\n\s*\w+\s*:\s*assert property\s*\(.*?\);", "\n", text, flags=re.S)


# A unit's own immediate checks assume its neighbours, which a proof leaves
# free, so they go too.
def without_checks(text):
    return re.sub(r"\n\s*assert \(.*?\);", "\n", without_assertions(text), flags=re.S)


def replaced(text, old, new):
    if text.count(old) != 1:
        fail("the text to change was not found once: " + old.strip().splitlines()[0])
    return text.replace(old, new)


def renamed(text, old, new):
    if not re.search(r"\bmodule %s\b" % old, text):
        fail("no module " + old)
    return re.sub(r"\bmodule %s\b" % old, "module " + new, text, count=1)


# Every register is assigned with a nonblocking assignment at the start of a
# line, which is how the RTL is written.
def registers(text):
    names = []
    for match in re.finditer(r"^\s*(\w+)\s*(?:\[(?:[^\[\]]|\[[^\]]*\])*\]\s*|\.\w+\s*)*<=", text, flags=re.M):
        if match.group(1) not in names:
            names.append(match.group(1))
    return names


def state_equal(left, right, names, skip=()):
    return "".join("    assert (%s.%s == %s.%s);\n" % (left, name, right, name)
                   for name in names if name not in skip)


def instance(text, module, name):
    match = re.search(r"\n(\s*)%s\b[^;]*?\b%s\s*\(.*?\n\1\);\n" % (module, name), text, flags=re.S)
    if not match:
        fail("no instance %s of %s" % (name, module))
    return match


def uses(text, word):
    return [line.strip() for line in text.splitlines() if re.search(r"\b%s\b" % word, line)]


# ports of a module header written one a line: (direction, type, name)
def ports(text, module):
    header = re.search(r"\bmodule %s\b.*?\(\n(.*?)\n\);" % module, text, flags=re.S)
    if not header:
        fail("no header of " + module)
    found = []
    for line in header.group(1).splitlines():
        match = re.match(r"\s*(input|output)\s+(.*?)\s*\b(\w+),?\s*$", line)
        if match:
            found.append(match.groups())
    return found


# a top around one unit: its inputs stay free, its outputs become wires of
# the same names, and body holds the checks
def wrapper(text, module, name, body, tied=()):
    header = []
    declarations = []
    connections = []
    for direction, kind, port in ports(text, module):
        if port in dict(tied):
            connections.append("    .%s (%s)" % (port, dict(tied)[port]))
            continue
        if direction == "input":
            header.append("  input  %s %s" % (kind, port))
        else:
            declarations.append("  %s %s;" % (kind, port))
        connections.append("    .%s (%s)" % (port, port))
    head = re.search(r"\bmodule %s\b(.*?)\n\s*(input|output)\b" % module, text, flags=re.S).group(1)
    parameters = re.findall(r"parameter\s+int\s+\w+\s*=\s*[^,\n]+", head)
    imports = "  import usbd_pkg::*;\n"
    if parameters:
        imports += "#(\n  %s\n)\n" % ",\n  ".join(parameters)
    return """
module %s
%s(
%s
);

%s

  %s u_dut (
%s
  );
%s
endmodule
""" % (name, imports, ",\n".join(header), "\n".join(declarations), module, ",\n".join(connections), body)
