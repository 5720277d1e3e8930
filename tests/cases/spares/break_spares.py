import fnmatch
import os
import sys

import odb

# A partition database with one fault in each of eleven spare groups, and
# in a twelfth once the flops are dont-touch.
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


# odb refuses to rewire a dont-touch cell or net, so the edit runs with the
# cell and its nets cleared.
def edit(name, change):
    inst = block.findInst(name)
    held = [thing for thing in [inst] + [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
            if thing.isDoNotTouch()]
    for thing in held:
        thing.setDoNotTouch(False)
    change(inst)
    for thing in held:
        if thing != inst or block.findInst(name) is not None:
            thing.setDoNotTouch(True)
    print(f"{name}: {change.__doc__}")


def move(inst):
    """moved 20 um north"""
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + 20 * scale)
    inst.setPlacementStatus("FIRM")


def scan_enable_on_test_mode(inst):
    """SE on test_mode"""
    inst.findITerm("SE").disconnect()
    inst.findITerm("SE").connect(block.findBTerm("test_mode").getNet())


def output_on_logic(inst):
    """Y on a logic net"""
    logic = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and not net.getBTerms()
                 and not net.getName().startswith("spare_")
                 and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getType() == "CORE"
                         for iterm in net.getITerms()))
    inst.findITerm("Y").connect(logic)


def input_open(inst):
    """B left open"""
    inst.findITerm("B").disconnect()


def other_cell(inst):
    """swapped to AND2x4"""
    inst.swapMaster(db.findMaster("AND2x4_ASAP7_75t_L"))


def unfixed(inst):
    """placed, not firm"""
    inst.setPlacementStatus("PLACED")


def off_chain(inst):
    """taken off its chain"""
    before = inst.findITerm("SI").getNet()
    inst.findITerm("SI").disconnect()
    for iterm in list(inst.findITerm("QN").getNet().getITerms()):
        if iterm.getMTerm().getName() == "SI":
            iterm.disconnect()
            iterm.connect(before)


def removed(inst):
    """removed"""
    odb.dbInst.destroy(inst)


def gated_clock(inst):
    """CLK behind a clock gate"""
    gate = next(cell for cell in block.getInsts() if fnmatch.fnmatchcase(cell.getMaster().getName(), "ICGx*"))
    inst.findITerm("CLK").disconnect()
    inst.findITerm("CLK").connect(gate.findITerm("GCLK").getNet())


def on_clock_port(inst):
    """CLK on the clock port's net"""
    inst.findITerm("CLK").disconnect()
    inst.findITerm("CLK").connect(block.findBTerm("clk").getNet())


edit("spare_g00_NAND2x1_1", move)
edit("spare_g01_SDFHx1_0", scan_enable_on_test_mode)
block.findInst("spare_g02_TIEHIx1_0").setDoNotTouch(False)
print("spare_g02_TIEHIx1_0: dont-touch cleared")
edit("spare_g03_INVx1_0", output_on_logic)
edit("spare_g04_NOR2x1_0", input_open)
edit("spare_g05_AND2x2_0", other_cell)
edit("spare_g06_XOR2x1_0", unfixed)
edit("spare_g07_SDFHx1_0", off_chain)
edit("spare_g08_AOI22x1_0", removed)
block.findNet("spare_g09_low").setDoNotTouch(False)
print("spare_g09_low: dont-touch cleared")
edit("spare_g11_SDFHx1_1", gated_clock)

# After the last hold repair the flops are dont-touch, and two faults more
# apply there.
if block.findInst("spare_g10_SDFHx1_0").isDoNotTouch():
    block.findInst("spare_g10_SDFHx1_0").setDoNotTouch(False)
    print("spare_g10_SDFHx1_0: dont-touch cleared")
    edit("spare_g10_SDFHx1_1", on_clock_port)

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
odb.write_db(db, target)
