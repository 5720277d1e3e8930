import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import build, design, fail, shapes_of, tcl, via_of, work  # noqa: E402


def wire_shapes(net):
    return [(("via", via_of(shape).getName()) if shape.isVia() else (shape.getTechLayer().getName(),))
            + (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) for shape in shapes_of(net)]


def digest(net):
    return hashlib.sha256(repr(wire_shapes(net)).encode()).hexdigest()


# SCRATCH SESSION
# Detailed routing on a routed database routes every net again and moves
# clock trunks, and from the .odb its access-point update crashes. So the
# edited top is read from its DEF, each net that the fix leaves alone becomes
# special, with its wires as fixed special wiring, and only the changed nets
# are routed, on their own guides.
changed = open(os.path.join(work, "changed.txt")).read().split()
tcl("source flow/common.tcl")
tcl(f"read_lef {os.environ['KIT_DIR']}/lef/asap7_tech_1x_201209.lef")
for lef in tcl("flow_lefs").split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {work}/edit.def")
block = design.getBlock()

wanted = set(changed)
kept = []
name = None
for line in open(os.path.join(work, "edit.guide")):
    if name is None:
        name, lines = line.strip(), [line]
        continue
    lines.append(line)
    if line.strip() == ")":
        if name in wanted:
            kept += lines
        name = None
open(os.path.join(work, "changed.guide"), "w").write("".join(kept))
tcl(f"read_guides {work}/changed.guide")
tcl(f"set_routing_layers -signal {os.environ['ROUTE_LAYERS']} -clock {os.environ['ROUTE_CLOCK_LAYERS']}")

held = 0
for net in block.getNets():
    if net.getName() in wanted or net.isSpecial():
        continue
    net.clearGuides()
    if net.getWire() is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes_of(net):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(special, via_of(shape), x, y, "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held += 1
print(f"route: {held} nets held as special wiring, {len(changed)} to route", flush=True)

# Blockages from the corner check of earlier rounds (corners.py).
blockages = os.path.join(work, "blockages.txt")
count = 0
if os.path.exists(blockages):
    for line in open(blockages):
        layer, *box = line.split()
        odb.dbObstruction_create(block, design.getDb().getTech().findLayer(layer), *map(int, box))
        count += 1
print(f"route: {count} blockages at corners of held wiring", flush=True)

tcl("set_thread_count 8")
tcl(f"detailed_route -output_drc {build}/reports/eco_route_drc.rpt -droute_end_iter {os.environ['ROUTE_ITERATIONS']} -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
if violations:
    fail(f"{violations} violations, see {build}/reports/eco_route_drc.rpt")
unrouted = [net for net in changed if block.findNet(net) is None or
            (block.findNet(net).getWire() is None and len(block.findNet(net).getITerms()) + len(block.findNet(net).getBTerms()) > 1)]
if unrouted:
    fail(f"unrouted: {' '.join(unrouted)}")

# SPLICE
# The changed nets' wires are copied into the edited database, which keeps
# every other wire, guide and property of 1.1 as it was.
edited = odb.dbDatabase.create()
odb.read_db(edited, os.path.join(work, "edit.odb"))
target = edited.getChip().getBlock()
target_tech = edited.getTech()
before = {net.getName(): digest(net) for net in target.getNets()}

Decoder = odb.dbWireDecoder


def copy_wire(source, destination):
    if destination.getWire() is not None:
        fail(f"{destination.getName()} still has wires in the edited database")
    if source.getWire() is None:
        return
    raw = source.getWire()
    # The decoder's getRect returns nothing through the Python binding, so
    # patches are read from the wire's own data (opcode 14 and three operands).
    patches = [tuple(raw.getData(index + k) for k in range(4)) for index in range(raw.length())
               if raw.getOpcode(index) & 0x1f == 14]
    decoder = Decoder()
    decoder.begin(raw)
    wire = odb.dbWire_create(destination)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    operation = decoder.next()
    while operation != Decoder.END_DECODE:
        if operation == Decoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif operation == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif operation == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif operation == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"{source.getName()}: block via {decoder.getVia().getName()} is not in the edited database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif operation == Decoder.RECT:
            encoder.addRect(*patches.pop(0))
        elif operation == Decoder.ITERM:
            pin = decoder.getITerm()
            encoder.addITerm(target.findInst(pin.getInst().getName()).findITerm(pin.getMTerm().getName()))
        elif operation == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{source.getName()}: wire operation {operation} is not copied")
        operation = decoder.next()
    encoder.end()
    if patches:
        fail(f"{source.getName()}: {len(patches)} patches left over")
    if wire_shapes(source) != wire_shapes(destination):
        fail(f"{source.getName()}: the copied wire differs from the routed one")


for net in changed:
    copy_wire(block.findNet(net), target.findNet(net))

# Tie nets of the used groups are dont-touch again.
for net in open(os.path.join(work, "ties.txt")).read().split():
    target.findNet(net).setDoNotTouch(True)

after = {net.getName(): digest(net) for net in target.getNets()}
moved = sorted(net for net in before if net not in wanted and before[net] != after.get(net))
if moved:
    fail(f"held nets changed: {' '.join(moved[:10])}")
odb.write_db(edited, os.path.join(build, "eco_route.odb"))
print(f"route: {len(changed)} nets routed and spliced, every other net unchanged", flush=True)
