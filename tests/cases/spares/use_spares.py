import csv
import math
import os
import sys

import odb

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

# FIX
# An input takes a new net by its name or a logic net by its rank in
# distance from the spare.
FIX = [
    ("spare_g03_NOR2x1_0", {"A": 0, "B": 1}, "eco_nor"),
    ("spare_g03_NAND2x1_0", {"A": "eco_nor", "B": 2}, "eco_nand"),
    ("spare_g04_INVx1_0", {"A": "eco_nand"}, "eco_inv"),
]
VARIANTS = ("fixed", "wrong_net", "input_tied", "unlisted_untied", "tie_touchable", "missing")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Driven logic nets nearest a cell, closest first. Clock nets, ports and
# dont-touch nets are left out.
def nearby_nets(block, spare):
    x, y = centre(spare)
    found = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or inst.getMaster().getType() != "CORE":
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            if net.isDoNotTouch() or net.getBTerms() or net.getName().startswith("spare_"):
                continue
            if any(load.getMTerm().getName() == "CLK" for load in net.getITerms()):
                continue
            found[net.getName()] = math.hypot(centre(inst)[0] - x, centre(inst)[1] - y)
    return sorted(found, key=found.get)


def rewire(block, variant):
    nets = {}
    ties = {}
    for name, inputs, output in FIX:
        spare = block.findInst(name)
        spare.setDoNotTouch(False)
        nearby = nearby_nets(block, spare)
        for pin, source_net in inputs.items():
            if isinstance(source_net, int):
                nets[(name, pin)] = block.findNet(nearby[source_net])
        nets[(name, "wrong")] = block.findNet(nearby[len(inputs) + 1])
        for iterm in spare.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                tie = iterm.getNet()
                tie.setDoNotTouch(False)
                ties[tie.getName()] = tie
                if not (variant == "input_tied" and name == FIX[0][0] and iterm.getMTerm().getName() == "B"):
                    iterm.disconnect()
        nets[output] = odb.dbNet_create(block, output)
        spare.findITerm("Y").connect(nets[output])

    listed = []
    for name, inputs, output in FIX:
        spare = block.findInst(name)
        for pin, source_net in inputs.items():
            net = nets[source_net] if isinstance(source_net, str) else nets[(name, pin)]
            listed.append((name, pin, net.getName()))
            if variant == "input_tied" and name == FIX[0][0] and pin == "B":
                continue
            if variant == "wrong_net" and name == FIX[1][0] and pin == "B":
                net = nets[(name, "wrong")]
            spare.findITerm(pin).connect(net)
        listed.append((name, "Y", output))
        spare.setDoNotTouch(True)
    for tie in ties.values():
        if not (variant == "tie_touchable" and tie.getName() == "spare_g04_low"):
            tie.setDoNotTouch(True)

    # FAULTS
    if variant == "wrong_net":
        print(f"{variant}: {FIX[1][0]}/B on {nets[(FIX[1][0], 'wrong')].getName()}, listed on {nets[(FIX[1][0], 'B')].getName()}")
    if variant == "input_tied":
        print(f"{variant}: {FIX[0][0]}/B left on its tie, listed on {nets[(FIX[0][0], 'B')].getName()}")
    if variant == "unlisted_untied":
        other = block.findInst("spare_g03_NOR2x1_1")
        other.setDoNotTouch(False)
        ties["spare_g03_low"].setDoNotTouch(False)
        other.findITerm("A").disconnect()
        other.findITerm("A").connect(nets[(FIX[0][0], "A")])
        ties["spare_g03_low"].setDoNotTouch(True)
        other.setDoNotTouch(True)
        print(f"{variant}: spare_g03_NOR2x1_1/A moved to {nets[(FIX[0][0], 'A')].getName()}, not listed")
    if variant == "tie_touchable":
        print(f"{variant}: spare_g04_low left without dont-touch")
    if variant == "missing":
        block.findInst(FIX[2][0]).setDoNotTouch(False)
        odb.dbInst.destroy(block.findInst(FIX[2][0]))
        print(f"{variant}: {FIX[2][0]} removed, still listed")
    return listed


def write_list(path, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(rows)


# COPIES
for variant in VARIANTS:
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    listed = rewire(block, variant)
    odb.write_db(db, os.path.join(target, f"{variant}.odb"))
    if variant == "fixed":
        write_list(os.path.join(target, "fixed.used.csv"), listed)
        for name, pin, net in listed:
            print(f"fixed: {name}/{pin} on {net}")
        driver = next(iterm for iterm in block.findNet(listed[0][2]).getITerms() if iterm.isOutputSignal())
        stray = (driver.getInst().getName(), driver.getMTerm().getName(), listed[0][2])
    odb.dbDatabase.destroy(db)

# LISTS
# A logic cell listed as used, and a list whose last row has no net.
write_list(os.path.join(target, "not_spare.used.csv"), listed + [stray])
print(f"not_spare: {stray[0]} listed as used")
write_list(os.path.join(target, "malformed.used.csv"), listed[:-1] + [listed[-1][:2]])
print("malformed: the last row has no net")
