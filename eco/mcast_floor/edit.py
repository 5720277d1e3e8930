import csv
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import build, design, fail, tcl, work  # noqa: E402

design.readDb(os.environ["FIX_START"])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
PORTS = 16


# NETLIST OF 1.1
# Database names keep the netlist's escaped brackets.
def inst(name):
    found = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        fail(f"no instance {name}")
    return found


def pin(instance, name):
    found = instance.findITerm(name)
    if found is None or found.getNet() is None:
        fail(f"{instance.getName()}/{name} is not connected")
    return found


def single_net(pins, what):
    nets = {p.getNet().getName() for p in pins}
    if len(nets) != 1:
        fail(f"{what} are on {len(nets)} nets: {sorted(nets)}")
    return pins[0].getNet()


def driver(net):
    drivers = [p for p in net.getITerms() if p.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"{net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def is_buffer(instance):
    return instance.getMaster().getName().startswith("BUF")


# Repair buffered some of these nets, so a signal is the tree of nets that
# a buffer chain fans out from its root.
def root(net):
    while is_buffer(driver(net).getInst()):
        net = [p for p in driver(net).getInst().getITerms() if p.isInputSignal()][0].getNet()
    return net


def tree(net):
    nets = [net]
    for member in nets:
        for p in member.getITerms():
            if p.isInputSignal() and is_buffer(p.getInst()):
                nets += [q.getNet() for q in p.getInst().getITerms() if q.isOutputSignal() and q.getNet() is not None]
    return nets


def true_output(register):
    qn = pin(register, "QN").getNet()
    inverters = [p for net in tree(qn) for p in net.getITerms()
                 if p.isInputSignal() and p.getInst().getMaster().getName().startswith("INV")]
    if len(inverters) != 1:
        fail(f"{register.getName()} has {len(inverters)} inverters on its QN net")
    return qn, [p for p in inverters[0].getInst().getITerms() if p.isOutputSignal()][0].getNet()


registers = {bit: [inst(f"u_config.gen_port_registers[{port}].multicast[{bit}]_reg") for port in range(PORTS)]
             for bit in (0, 1)}
d_pins = {bit: [pin(register, "D") for register in registers[bit]] for bit in (0, 1)}
old_d = {}
for bit in (0, 1):
    roots = {root(p.getNet()).getName() for p in d_pins[bit]}
    if len(roots) != 1:
        fail(f"the multicast bit {bit} D pins have {len(roots)} roots: {sorted(roots)}")
    old_d[bit] = root(d_pins[bit][0].getNet())

# request_data[k] leaves its register inverted (QN) and is turned true by
# one inverter, whose net also feeds the partitions' cfg_write_data.
request_qn = {}
request_true = {}
for bit in [0] + list(range(2, 9)):
    request_qn[bit], request_true[bit] = true_output(inst(f"u_config.request_data[{bit}]_reg"))

# The shared bit 0 term is request_data[0] AND logic_rst_n, and its other
# input is the logic_rst_n leaf that the fix also takes.
and_gate = driver(old_d[0]).getInst()
if not and_gate.getMaster().getName().startswith("AND2"):
    fail(f"{old_d[0].getName()} is driven by {and_gate.getMaster().getName()}, not an AND2")
inputs = [p.getNet() for p in and_gate.getITerms() if p.isInputSignal()]
others = [net for net in inputs if root(net).getName() != request_true[0].getName()]
if len(others) != 1 or len(inputs) != 2:
    fail(f"{and_gate.getName()} inputs {[net.getName() for net in inputs]} are not request_data[0] and a reset")
reset_leaf = others[0]

# LOGIC
# floor = (request_data[8:2] == 0). Bit 1 takes it through an OR, bit 0
# through an AND with logic_rst_n and an OR, so that bit 0 stays 0 in reset.
# An existing signal is tapped on the net of its tree nearest the spare.
GATES = [
    ("nor23", "NOR2x1", {"A": tree(request_true[2]), "B": tree(request_true[3])}, "floor_nor23"),
    ("nor45", "NOR2x1", {"A": tree(request_true[4]), "B": tree(request_true[5])}, "floor_nor45"),
    ("nor67", "NOR2x1", {"A": tree(request_true[6]), "B": tree(request_true[7])}, "floor_nor67"),
    ("nand_low", "NAND2x1", {"A": "floor_nor23", "B": "floor_nor45"}, "floor_low_n"),
    ("nand_high", "NAND2x1", {"A": "floor_nor67", "B": tree(request_qn[8])}, "floor_high_n"),
    ("nor_floor", "NOR2x1", {"A": "floor_low_n", "B": "floor_high_n"}, "floor_detect"),
    ("or_bit1", "OR2x2", {"A": tree(old_d[1]), "B": "floor_detect"}, "floor_d1"),
    ("and_reset", "AND2x2", {"A": "floor_detect", "B": [reset_leaf]}, "floor_run"),
    ("or_bit0", "OR2x2", {"A": tree(old_d[0]), "B": "floor_run"}, "floor_d0"),
]
LOADS = {"floor_d0": d_pins[0], "floor_d1": d_pins[1]}

# SPARES
# Each gate takes the free spare of its kind nearest its target: the detect
# gates the middle of request_data[8:2]'s registers, the bit gates the middle
# of the 32 D pins.
spares = list(csv.DictReader(open(os.environ["FIX_SPARES"])))
flavour = "_ASAP7_75t_L"


def middle(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


detect_target = middle([centre(inst(f"u_config.request_data[{bit}]_reg")) for bit in range(2, 9)])
bit_target = middle([centre(register) for bit in (0, 1) for register in registers[bit]])
targets = {name: (bit_target if name in ("or_bit1", "and_reset", "or_bit0") else detect_target)
           for name, *_ in GATES}

taken = set()
chosen = {}


def pick(name, cell, target):
    tx, ty = target
    best = None
    for row in spares:
        if row["cell"] != cell + flavour or row["instance"] in taken or row["clock"]:
            continue
        spare = inst(row["instance"])
        sx, sy = centre(spare)
        distance = abs(sx - tx) + abs(sy - ty)
        if best is None or distance < best[0]:
            best = (distance, spare, row["group"])
    if best is None:
        fail(f"no free spare {cell}")
    taken.add(best[1].getName())
    chosen[name] = best


for name, cell, _, _ in GATES:
    pick(name, cell, targets[name])

# The 16 registers of a bit stand in two rows about 130 um apart (ports 0
# to 7 and 8 to 15), which one OR2x2 drives at over 320 ps of slew. Its
# gate drives the nearer half, and a spare BUFx2 by the other half drives
# that.
for bit in (0, 1):
    gate, output = f"or_bit{bit}", f"floor_d{bit}"
    ordered = sorted(d_pins[bit], key=lambda p: centre(p.getInst())[0])
    halves = [ordered[:PORTS // 2], ordered[PORTS // 2:]]
    gx, gy = centre(chosen[gate][1])
    middles = [middle([centre(p.getInst()) for p in half]) for half in halves]
    near = min((0, 1), key=lambda k: abs(middles[k][0] - gx) + abs(middles[k][1] - gy))
    far = 1 - near
    pick(f"buf_bit{bit}", "BUFx2", middles[far])
    GATES.append((f"buf_bit{bit}", "BUFx2", {"A": output}, f"{output}_far"))
    LOADS[output] = halves[near]
    LOADS[f"{output}_far"] = halves[far]


def pin_distance(net, spare):
    sx, sy = centre(spare)
    return min(abs(centre(p.getInst())[0] - sx) + abs(centre(p.getInst())[1] - sy) for p in net.getITerms())


taps = {}
for name, cell, inputs, output in GATES:
    for terminal, source in inputs.items():
        if not isinstance(source, str):
            spare = chosen[name][1]
            taps[name, terminal] = min(source, key=lambda net: (pin_distance(net, spare), len(net.getITerms()), net.getName()))

# REACH
# Every load of every existing net whose pin list the fix changes, read by
# reach.tcl on 1.1 and on the fix.
touched = {net.getName(): net for net in taps.values()}
for pins in LOADS.values():
    touched.update({p.getNet().getName(): p.getNet() for p in pins})
reach = set()
for net in touched.values():
    for p in net.getITerms():
        if p.isInputSignal():
            reach.add(f"{p.getInst().getName()}/{p.getMTerm().getName()}")
open(os.path.join(work, "reach_pins.txt"), "w").write("\n".join(sorted(reach)) + "\n")

# EDIT
# Edits are made after -start_incremental, so that the global router's
# callbacks mark every changed net.
tcl(f"set_routing_layers -signal {os.environ['ROUTE_LAYERS']} -clock {os.environ['ROUTE_CLOCK_LAYERS']}")
adjustments = os.environ["GRT_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

changed = {}
ties = {}


def mark(net):
    changed[net.getName()] = net


new_nets = {}
for name, cell, inputs, output in GATES:
    spare = chosen[name][1]
    spare.setDoNotTouch(False)
    for p in spare.getITerms():
        if p.isInputSignal() and p.getNet() is not None:
            tie = p.getNet()
            tie.setDoNotTouch(False)
            ties[tie.getName()] = tie
            mark(tie)
            p.disconnect()
    net = odb.dbNet_create(block, output)
    if net is None:
        fail(f"net {output} exists in 1.1")
    new_nets[output] = net
    spare.findITerm("Y").connect(net)
    mark(net)

for name, cell, inputs, output in GATES:
    spare = chosen[name][1]
    for terminal, source in inputs.items():
        net = new_nets[source] if isinstance(source, str) else taps[name, terminal]
        if net.isDoNotTouch():
            fail(f"{net.getName()} is dont-touch")
        spare.findITerm(terminal).connect(net)
        mark(net)

for output, pins in LOADS.items():
    for p in pins:
        mark(p.getNet())
        p.disconnect()
        p.connect(new_nets[output])

for name, *_ in GATES:
    chosen[name][1].setDoNotTouch(True)

for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")

# OUTPUTS
names = sorted(changed)
open(os.path.join(work, "changed.txt"), "w").write("\n".join(names) + "\n")
open(os.path.join(work, "ties.txt"), "w").write("\n".join(sorted(ties)) + "\n")
plan = {
    "gates": [{"gate": name, "cell": cell, "spare": chosen[name][1].getName(), "group": chosen[name][2],
               "distance_um": round(chosen[name][0], 2),
               "inputs": {t: (s if isinstance(s, str) else taps[name, t].getName()) for t, s in inputs.items()},
               "output": output} for name, cell, inputs, output in GATES],
    "targets_um": {"detect": [round(v, 2) for v in detect_target], "bits": [round(v, 2) for v in bit_target]},
    "loads": {output: [f"{p.getInst().getName()}/D" for p in pins] for output, pins in LOADS.items()},
    "touched_nets": sorted(touched),
    "changed_nets": names,
    "tie_nets": sorted(ties),
}
json.dump(plan, open(os.path.join(work, "plan.json"), "w"), indent=1)
with open(os.path.join(work, "used_spares.csv"), "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["instance", "pin", "net"])
    for name, cell, inputs, output in GATES:
        spare = chosen[name][1]
        for terminal in sorted(inputs) + ["Y"]:
            writer.writerow([spare.getName(), terminal, spare.findITerm(terminal).getNet().getName()])
design.writeDb(os.path.join(work, "edit.odb"))
tcl(f"write_def {work}/edit.def")
tcl(f"write_guides {work}/edit.guide")
print(f"edit: {len(GATES)} spares used, {len(names)} nets changed, {len(ties)} tie nets", flush=True)
