# python3 spoil.py VIEW_DIR DESIGN OUT_DIR
import re
import sys

view_dir, design, out = sys.argv[1:4]


def copy(name, target, change):
    with open("%s/%s" % (view_dir, name)) as handle:
        text = handle.read()
    spoiled = change(text)
    if spoiled == text:
        raise SystemExit("nothing to spoil in " + name)
    with open("%s/%s" % (out, target), "w") as handle:
        handle.write(spoiled)


# abstract: no obstruction on M2
def open_m2(text):
    head, obstructions = text.split("\n  OBS\n", 1)
    obstructions = re.sub(r"(    LAYER M2 ;\n)(      RECT .*\n)+", r"\1", obstructions)
    return head + "\n  OBS\n" + obstructions


copy(design + ".lef", "open_m2.lef", open_m2)


# abstract: no gate area on link_rx_valid
def drop_gate_area(text):
    start = text.index("\n  PIN link_rx_valid\n")
    end = text.index("\n  END link_rx_valid\n", start)
    return text[:start] + re.sub(r"\n    ANTENNAGATEAREA [^\n]*", "", text[start:end]) + text[end:]


copy(design + ".lef", "no_gate_area.lef", drop_gate_area)

# routed netlist: irq renamed
copy(design + ".v", "renamed_port.v", lambda text: re.sub(r"\birq\b", "irq_level", text))

# timing view: no checks at link_rx_valid
def drop_checks(text):
    start = text.index('pin("link_rx_valid")')
    end = text.index("\n    pin(", start)
    pin = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
    return text[:start] + pin + text[end:]


copy(design + "_func_SS.lib", "no_checks_SS.lib", drop_checks)


# timing view: core_rst_n's setup check on core_clk 50 ps greater, which
# leaves its worst slack alone, since the check on fabric_clk binds
def late_check(text):
    start = text.index('pin("core_rst_n")')
    end = text.index("\n    pin(", start)
    arc = re.search(r'related_pin : "core_clk";\s*timing_type : setup_rising;.*?values\((.*?)\);', text[start:end], re.S)
    table = re.sub(r"-?[0-9.]+", lambda number: "%.2f" % (float(number.group(0)) + 50), arc.group(1))
    return text[:start + arc.start(1)] + table + text[start + arc.end(1):]


copy(design + "_func_SS.lib", "late_check_SS.lib", late_check)

# constraints: a port that the block does not have
copy(design + "_func.sdc", "unknown_port.sdc", lambda text: text.replace("{link_rx_valid}", "{link_rx_valid_x}"))
