# openroad -python -exit this, with CHECK_VIEWS and DESIGN_NAME set
# odb gives a pin's antenna areas to Python only, so this read-back is not
# in Tcl as the others are.
import os
import sys
from openroad import Design, Tech

view_dir = os.environ["CHECK_VIEWS"]
design_name = os.environ["DESIGN_NAME"]
lef = os.environ.get("CHECK_LEF", "%s/%s.lef" % (view_dir, design_name))
failed = 0


def verdict(ok, text):
    global failed
    if not ok:
        failed += 1
    print("%s  antenna  %s" % ("PASS" if ok else "FAIL", text))


def listed(names):
    return ", not: " + " ".join(names[:4]) if names else ""


# kit, macros and the block's abstract
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for path in (os.environ["SC_LEF"] + " " + os.environ["ADDITIONAL_LEFS"]).split():
    tech.readLef(path)
tech.readLef(lef)
abstract = tech.getDB().findMaster(design_name)
if abstract is None:
    verdict(False, "%s gives no block %s" % (os.path.basename(lef), design_name))
    sys.exit(1)

# What each port's net reaches inside the block, from the routed netlist.
design = Design(tech)
design.readVerilog("%s/%s.v" % (view_dir, design_name))
design.link(design_name)
block = design.getBlock()

areas = {}
lacking = []
for mterm in abstract.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
    diffusion = mterm.getDiffArea()
    if not gate or not diffusion:
        lacking.append(mterm.getName())
        continue
    areas[mterm.getName()] = (sum(area for area, layer in gate), sum(area for area, layer in diffusion))
verdict(areas and not lacking, "%d of %d signal pins of %s give ANTENNAGATEAREA and ANTENNADIFFAREA%s"
        % (len(areas), len(areas) + len(lacking), os.path.basename(lef), listed(lacking)))

# Each value must be positive where the pin's net reaches a cell input
# (a gate) or a cell output (a driver) inside the block.
gated = []
driven = []
no_gate = []
no_diffusion = []
largest = {"gate": (0.0, ""), "diffusion": (0.0, "")}
for name, (gate, diffusion) in sorted(areas.items()):
    bterm = block.findBTerm(name)
    net = bterm.getNet() if bterm else None
    iterms = list(net.getITerms()) if net else []
    if any(iterm.getIoType() == "INPUT" for iterm in iterms):
        gated.append(name)
        if gate <= 0:
            no_gate.append(name)
    if any(iterm.getIoType() == "OUTPUT" for iterm in iterms):
        driven.append(name)
        if diffusion <= 0:
            no_diffusion.append(name)
    largest["gate"] = max(largest["gate"], (gate, name))
    largest["diffusion"] = max(largest["diffusion"], (diffusion, name))
verdict(gated and not no_gate, "ANTENNAGATEAREA positive on the %d pins whose net reaches a gate%s"
        % (len(gated), listed(no_gate)))
verdict(driven and not no_diffusion, "ANTENNADIFFAREA positive on the %d pins whose net has a driver%s"
        % (len(driven), listed(no_diffusion)))
print("note  antenna  largest gate area %.6f um2 (%s), largest diffusion area %.6f um2 (%s), %d pins with neither gate nor driver"
      % (largest["gate"] + largest["diffusion"] + (len(set(areas) - set(gated) - set(driven)),)))
sys.exit(1 if failed else 0)
