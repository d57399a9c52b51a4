import os
import re
import sys

import odb
import openroad

database = os.environ["ANTENNA_DB"]
lef = os.environ["ANTENNA_LEF"]
tech_lef = os.environ["ANTENNA_TECH_LEF"]


def fail(message):
    print(f"lef_antenna: {message}")
    sys.exit(1)


# An entry per layer may repeat one gate, so a cell pin counts its largest entry, as the
# antenna checker does.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


# AREAS FROM THE LAYOUT
db = odb.read_db(openroad.Design.createDetachedDb(), database)
if db is None or db.getChip() is None:
    fail(f"cannot read {database}")
block = db.getChip().getBlock()
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        # A macro pin without antenna data would leave the sum short, so it stops the script.
        if master.isBlock() and not mterm.hasDefaultAntennaModel() and not mterm.getDiffArea():
            fail(f"{bterm.getName()} reaches {iterm.getInst().getName()}/{mterm.getName()}, "
                 f"whose LEF has no antenna data")
        gate += gate_area(mterm)
        diffusion += diffusion_area(mterm)
    areas[bterm.getName()] = (gate, diffusion)

# ABSTRACT LEF
# LEF 5.8 puts ANTENNADIFFAREA ahead of the oxide model and its ANTENNAGATEAREA. Both name the
# pin's own layer, as the kit's macros do.
text = open(lef).read()
edited = []
written = {}
for chunk in re.split(r"(?m)^(?=  PIN )", text):
    match = re.match(r"  PIN (\S+)\n", chunk)
    if not match:
        edited.append(chunk)
        continue
    name = match.group(1)
    if "USE POWER" in chunk or "USE GROUND" in chunk:
        edited.append(chunk)
        continue
    if name not in areas:
        fail(f"{lef} pin {name} has no port in {database}")
    layer = re.search(r"^\s+LAYER (\S+) ;", chunk, re.M)
    use = re.search(r"^    USE SIGNAL ;\n", chunk, re.M)
    if not layer or not use or "ANTENNA" in chunk:
        fail(f"{lef} pin {name} is not in the form that write_abstract_lef gives")
    gate, diffusion = areas[name]
    lines = []
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer.group(1)} ;\n")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer.group(1)} ;\n")
    edited.append(chunk[:use.end()] + "".join(lines) + chunk[use.end():])
    written[name] = (round(gate, 4), round(diffusion, 4))
missing = sorted(set(areas) - set(written))
if missing:
    fail(f"{lef} has no pin {missing[0]} ({len(missing)} ports missing)")
with open(lef, "w") as handle:
    handle.write("".join(edited))

# READ BACK
check = odb.dbDatabase.create()
odb.read_lef(check, tech_lef)
odb.read_lef(check, lef)
master = check.findMaster(block.getName())
if master is None:
    fail(f"{lef} read back without the macro {block.getName()}")
for name, (gate, diffusion) in written.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"{lef} read back without the pin {name}")
    if abs(gate_area(mterm) - gate) > 1e-6 or abs(diffusion_area(mterm) - diffusion) > 1e-6:
        fail(f"{lef} pin {name} reads back as gate {gate_area(mterm)}, diffusion {diffusion_area(mterm)}")
gates = sum(1 for gate, _ in written.values() if gate > 0)
diodes = sum(1 for _, diffusion in written.values() if diffusion > 0)
print(f"lef_antenna: {lef}: {len(written)} pins, {gates} with gate area, {diodes} with diffusion area, "
      f"read back")
