import argparse
import csv
import fnmatch
import json
import math
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import CannotRun, flow_settings, trace_chain  # noqa: E402

LEVELS = ("etm_partition", "etm_top")

# PLAN FORMAT
PLAN_KEYS = {"flavour", "cells", "tie_low", "flop", "flops", "groups", "site_tolerance_um", "distances"}
GROUP_KEYS = {"name", "kind", "box", "columns", "rows", "contents", "clock"}
DISTANCE_KEYS = {"box", "max_um"}
KINDS = ("grid", "partitions", "domain")
CONTENTS = ("full", "gates", "flops")
PLACE_BOXES = ("core", "north_band", "south_strip")
# The whole south strip, every row below the partitions, is a box for distances only.
DISTANCE_BOXES = PLACE_BOXES + ("strip",)

FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
INVERTERS = ("INV", "CKINV")
USED_COLUMNS = ["instance", "pin", "net"]


# SETTINGS
def setting(settings, name):
    if not settings.get(name):
        raise CannotRun(f"the flow settings have no {name}")
    return settings[name]


# PLAN
def read_plan(level):
    path = os.path.join(ROOT, "flow", level, "spares.json")
    if not os.path.exists(path):
        raise CannotRun(f"no spare plan at {path}")
    try:
        plan = json.load(open(path))
    except ValueError as error:
        raise CannotRun(f"{path}: {error}")
    if set(plan) - PLAN_KEYS:
        raise CannotRun(f"unknown plan keys {sorted(set(plan) - PLAN_KEYS)}")
    if PLAN_KEYS - set(plan):
        raise CannotRun(f"the plan has no {sorted(PLAN_KEYS - set(plan))}")
    for entry in plan["groups"]:
        unknown = set(entry) - GROUP_KEYS
        if unknown:
            raise CannotRun(f"group {entry.get('name')}: unknown keys {sorted(unknown)}")
        for key in ("name", "kind", "box", "contents"):
            if key not in entry:
                raise CannotRun(f"group {entry.get('name')} has no {key}")
        if entry["kind"] not in KINDS:
            raise CannotRun(f"group {entry['name']}: unknown kind {entry['kind']}")
        if entry["contents"] not in CONTENTS:
            raise CannotRun(f"group {entry['name']}: unknown contents {entry['contents']}")
        if entry["box"] not in PLACE_BOXES:
            raise CannotRun(f"group {entry['name']}: unknown box {entry['box']}")
        if entry["kind"] == "grid" and not all(isinstance(entry.get(key), int) for key in ("columns", "rows")):
            raise CannotRun(f"grid group {entry['name']} needs whole columns and rows")
    for entry in plan["distances"]:
        if set(entry) != DISTANCE_KEYS:
            raise CannotRun(f"distance entry keys {sorted(entry)}, expected {sorted(DISTANCE_KEYS)}")
        if entry["box"] not in DISTANCE_BOXES:
            raise CannotRun(f"unknown distance box {entry['box']}")
    return plan


# USED SPARES
# A fix's list of the spares it rewired, one row for every connected pin.
def read_used(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CannotRun(f"cannot read the used list {path}: {error}")
    if not rows or rows[0] != USED_COLUMNS:
        raise CannotRun(f"{path}: the header is not {','.join(USED_COLUMNS)}")
    used = {}
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(USED_COLUMNS) or not all(field and field == field.strip() for field in row):
            raise CannotRun(f"{path} line {line}: {row} is not an instance, a pin and a net")
        name, pin, net = row
        if pin in used.setdefault(name, {}):
            raise CannotRun(f"{path} line {line}: {name}/{pin} is listed twice")
        used[name][pin] = net
    if not used:
        raise CannotRun(f"{path} lists no spare")
    return used


# GROUPS
# The same groups, names and order as spare_groups in flow/spares.tcl.
def spare_groups(plan, partitions):
    flop = [plan["flop"], plan["flops"]]
    groups = []
    for entry in plan["groups"]:
        cells = {"full": plan["cells"] + [flop], "gates": plan["cells"], "flops": [[plan["tie_low"], 1], flop]}[entry["contents"]]
        count = {"grid": entry.get("columns", 0) * entry.get("rows", 0), "partitions": len(partitions), "domain": 1}[entry["kind"]]
        for index in range(count):
            members = [(f"spare_{entry['name']}{index:02d}_{base}_{k}", base) for base, number in cells for k in range(number)]
            groups.append({"name": f"{entry['name']}{index:02d}", "entry": entry, "index": index, "members": members,
                           "clock": entry.get("clock", "clk")})
    names = [group["name"] for group in groups]
    if len(set(names)) != len(names):
        raise CannotRun("the plan gives two groups one name")
    return groups


def tcl_round(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def centre(rect):
    return ((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def distance_um(block, first, second):
    return um(block, math.hypot(first[0] - second[0], first[1] - second[1]))


# BOXES, in dbu, as spare_box does, and the whole strip below the partitions.
def spare_box(block, name, partitions, settings):
    core = block.getCoreArea()
    if name == "core":
        return (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    if not partitions:
        raise CannotRun(f"box {name} needs partitions, and {block.getName()} has none")
    if name == "north_band":
        halo = tcl_round(float(setting(settings, "FLOOR_HALO")) * block.getDbUnitsPerMicron())
        return (core.xMin(), max(inst.getBBox().yMax() for inst in partitions) + halo, core.xMax(), core.yMax())
    south = min([core.yMax()] + [inst.getBBox().yMin() for inst in partitions])
    below = [row.getBBox() for row in block.getRows() if row.getBBox().yMax() <= south]
    if name == "strip":
        if not below:
            raise CannotRun("no row below the partitions")
        return (min(box.xMin() for box in below), min(box.yMin() for box in below),
                max(box.xMax() for box in below), max(box.yMax() for box in below))
    spare_rows = int(setting(settings, "FLOOR_TX_SPARE_ROWS"))
    tops = sorted({box.yMax() for box in below})
    if len(tops) <= spare_rows:
        raise CannotRun(f"the strip has {len(tops)} rows, not more than {spare_rows}")
    spare = tops[-spare_rows:]
    height = spare[0] - tops[-spare_rows - 1]
    return (core.xMin(), spare[0] - height, core.xMax(), spare[-1])


# The port that a clock pin traces back to, as scan_clock_port does: through
# any cell with a CLK pin (clock gates) or a single input.
def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[-1].getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if inst.findITerm("CLK") is not None:
            iterm = inst.findITerm("CLK")
        elif len(inputs) == 1:
            iterm = inputs[0]
        else:
            return ""
    return ""


def spare_anchor(block, group, partitions, settings):
    entry = group["entry"]
    x0, y0, x1, y1 = spare_box(block, entry["box"], partitions, settings)
    kind = entry["kind"]
    if kind == "grid":
        column, row = group["index"] % entry["columns"], group["index"] // entry["columns"]
        return (tcl_round(x0 + (column + 0.5) * (x1 - x0) / entry["columns"]),
                tcl_round(y0 + (row + 0.5) * (y1 - y0) / entry["rows"]))
    if kind == "partitions":
        box = partitions[group["index"]].getBBox()
        return ((box.xMin() + box.xMax()) // 2, (y0 + y1) // 2)
    gate = setting(settings, "CTS_CLOCK_GATE")
    points = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_") or master.isBlock() or not master.isSequential():
            continue
        if fnmatch.fnmatchcase(master.getName(), gate):
            continue
        if inst.findITerm("CLK") is not None and clock_port(inst.findITerm("CLK")) == group["clock"]:
            points.append(centre(inst.getBBox()))
    if not points:
        raise CannotRun(f"no register on {group['clock']}")
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


# NETS
def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def is_repeater(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and inst.findITerm("CLK") is None and len(outputs(inst)) == 1


def driver(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found[0] if len(found) == 1 else None


# Back from a pin through repeaters to a port, as (port, cells passed, fault).
def trace_back(iterm):
    passed = []
    net = iterm.getNet()
    while net is not None and len(passed) < 64:
        if net.getBTerms():
            return net.getBTerms()[0].getName(), passed, None
        source = driver(net)
        if source is None:
            return None, passed, f"{net.getName()} has no single driver"
        inst = source.getInst()
        passed.append(inst)
        if not is_repeater(inst):
            return None, passed, f"{net.getName()} driven by {inst.getName()} ({inst.getMaster().getName()})"
        net = next(pin for pin in inst.getITerms() if pin.isInputSignal()).getNet()
    return None, passed, "no port within 64 cells" if net is not None else "an open input"


# Forward from a net through repeaters, as (scan inputs, ports, other loads).
def scan_loads(net):
    scan, ports, other, nets, seen = [], [], [], [net], set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan.append(inst)
            elif is_repeater(inst):
                nets.append(outputs(inst)[0].getNet())
            else:
                other.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return scan, ports, other


# CHECKS
class Report:
    def __init__(self):
        self.faults = {}

    def fault(self, name, detail):
        self.faults.setdefault(name, []).append(detail)

    def close(self, name, detail):
        faults = self.faults.get(name, [])
        for line in faults[:12]:
            print(f"FAIL {name}: {line}")
        if len(faults) > 12:
            print(f"FAIL {name}: and {len(faults) - 12} more")
        if not faults:
            print(f"PASS {name}: {detail}")


def check_cells(report, block, plan, groups, anchors):
    tolerance = plan["site_tolerance_um"]
    worst = (0.0, None, None)
    found = {}
    for group in groups:
        for name, base in group["members"]:
            inst = block.findInst(name)
            if inst is None:
                report.fault("spares", f"{name} is missing")
                continue
            found[name] = inst
            if inst.getMaster().getName() != base + plan["flavour"]:
                report.fault("spares", f"{name} is {inst.getMaster().getName()}")
            if inst.getPlacementStatus() != "FIRM":
                report.fault("spares", f"{name} is {inst.getPlacementStatus()}, not FIRM")
            offset = distance_um(block, centre(inst.getBBox()), anchors[group["name"]])
            if offset > worst[0]:
                worst = (offset, name, group["name"])
            if offset > tolerance:
                report.fault("sites", f"{name} stands {offset:.2f} um from its anchor (at most {tolerance})")
    planned = {name for group in groups for name, _ in group["members"]}
    unplanned = sorted(inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName() not in planned)
    for name in unplanned:
        report.fault("spares", f"{name} is in no planned group")
    print(f"worst site offset {worst[0]:.2f} um, {worst[1]} from the anchor of {worst[2]} (at most {tolerance})")
    return found


def check_ties(report, block, plan, groups, found, used):
    for group in groups:
        low = block.findNet(f"spare_{group['name']}_low")
        tie = found.get(f"spare_{group['name']}_{plan['tie_low']}_0")
        if low is None:
            report.fault("ties", f"group {group['name']} has no net spare_{group['name']}_low")
        elif not low.isDoNotTouch():
            report.fault("ties", f"{low.getName()} is not dont-touch")
        if tie is not None and (low is None or [iterm.getNet().getId() for iterm in outputs(tie)] != [low.getId()]):
            report.fault("ties", f"{tie.getName()} does not drive spare_{group['name']}_low")
        for name, base in group["members"]:
            inst = found.get(name)
            if inst is None or name in used:
                continue
            if base == plan["flop"]:
                inputs = [inst.findITerm("D")]
            else:
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                if not inst.isDoNotTouch():
                    report.fault("ties", f"{name} is not dont-touch")
                if base != plan["tie_low"]:
                    for iterm in outputs(inst):
                        report.fault("ties", f"{name}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
            for iterm in inputs:
                net = iterm.getNet()
                if net is None or low is None or net.getId() != low.getId():
                    where = net.getName() if net is not None else "no net"
                    report.fault("ties", f"{name}/{iterm.getMTerm().getName()} is on {where}, not its group's TIELO")


def check_flops(report, block, plan, groups, found, chains, settings, stage, used):
    gate = setting(settings, "CTS_CLOCK_GATE")
    on_chain = {inst.getName(): (bit, clock) for bit, (clock, flops) in chains.items() for inst in flops}
    for group in groups:
        for name, base in group["members"]:
            inst = found.get(name)
            if base != plan["flop"] or inst is None or name in used:
                continue
            port, passed, fault = trace_back(inst.findITerm("SE"))
            inverted = sum(1 for cell in passed if cell.getMaster().getName().startswith(INVERTERS))
            if port != "scan_en" or inverted % 2:
                why = fault or (f"reaches {port}" if port != "scan_en" else f"through {inverted} inverters")
                report.fault("flops", f"{name}/SE does not reach scan_en through buffers, {why}")

            clock = inst.findITerm("CLK")
            port, passed, fault = trace_back(clock)
            gates = [cell.getName() for cell in passed if fnmatch.fnmatchcase(cell.getMaster().getName(), gate)]
            if port != group["clock"] or gates:
                why = f"clock gate {gates[0]}" if gates else fault or f"reaches {port}"
                report.fault("flops", f"{name}/CLK does not reach {group['clock']} through buffers and inverters, {why}")
            leaf = clock.getNet()
            if leaf is not None:
                source = driver(leaf)
                if leaf.getBTerms() or source is None:
                    where = f"port {leaf.getBTerms()[0].getName()}" if leaf.getBTerms() else "no driver"
                    if stage == "routed":
                        report.fault("flops", f"{name}/CLK is on {leaf.getName()}, no leaf of the tree")
                else:
                    reach = distance_um(block, centre(inst.getBBox()), centre(source.getInst().getBBox()))
                    where = f"{source.getInst().getName()} ({source.getInst().getMaster().getName()}) {reach:.1f} um away"
                print(f"flop {name}: leaf {leaf.getName()}, driver {where}")

            if stage == "routed" and not inst.isDoNotTouch():
                report.fault("flops", f"{name} is not dont-touch")
            if stage == "placed" and inst.isDoNotTouch():
                report.fault("flops", f"{name} is dont-touch before the tree and hold repair")

            qn = inst.findITerm("QN").getNet()
            scan, ports, other = scan_loads(qn) if qn is not None else ([], [], [])
            stray = other + [port for port in ports if not port.startswith("scan_out")]
            if stray:
                report.fault("flops", f"{name}/QN drives {stray[0]}, which is no scan input")
            elif not scan and not ports:
                report.fault("flops", f"{name}/QN drives nothing")
            if name not in on_chain:
                report.fault("flops", f"{name} is on no chain")
            elif on_chain[name][1] != group["clock"]:
                report.fault("flops", f"{name} is on chain {on_chain[name][0]} of {on_chain[name][1]}, not {group['clock']}")


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def check_used(report, block, groups, used):
    planned = {name for group in groups for name, _ in group["members"]}
    ties = {f"spare_{group['name']}_low" for group in groups}
    for name, listed in used.items():
        inst = block.findInst(name)
        if inst is None:
            report.fault("used", f"{name} is missing")
            continue
        if name not in planned:
            report.fault("used", f"{name} is no planned spare")
            continue
        if not inst.isDoNotTouch():
            report.fault("used", f"{name} is not dont-touch")
        pins = signal_pins(inst)
        for pin in sorted(set(listed) - {iterm.getMTerm().getName() for iterm in pins}):
            report.fault("used", f"{name} has no pin {pin}")
        for iterm in pins:
            pin = iterm.getMTerm().getName()
            where = iterm.getNet().getName() if iterm.getNet() is not None else None
            if where in ties:
                report.fault("used", f"{name}/{pin} is still on the tie net {where}")
            elif pin not in listed:
                if where is not None:
                    report.fault("used", f"{name}/{pin} is on {where}, which the list does not give")
            elif where != listed[pin]:
                report.fault("used", f"{name}/{pin} is on {where or 'no net'}, not {listed[pin]}")
        print(f"used {name}: " + ", ".join(f"{pin} {net}" for pin, net in listed.items()))


def check_distances(report, block, plan, groups, found, partitions, settings):
    centres = {}
    for group in groups:
        members = [found[name].getBBox() for name, _ in group["members"] if name in found]
        if members:
            centres[group["name"]] = ((min(box.xMin() for box in members) + max(box.xMax() for box in members)) / 2,
                                      (min(box.yMin() for box in members) + max(box.yMax() for box in members)) / 2)
    logic = [(inst.getName(), centre(inst.getBBox())) for inst in block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock() and not inst.getName().startswith("spare_")
             and inst.getMaster().getType() not in FILL_TYPES]
    for entry in plan["distances"]:
        x0, y0, x1, y1 = spare_box(block, entry["box"], partitions, settings)
        worst, far = (0.0, None, None), 0
        for name, point in logic:
            if not (x0 <= point[0] < x1 and y0 <= point[1] < y1):
                continue
            nearest = min(((distance_um(block, point, spot), group) for group, spot in centres.items()), default=(math.inf, None))
            if nearest[0] > entry["max_um"]:
                far += 1
            if nearest[0] > worst[0]:
                worst = (nearest[0], name, nearest[1])
        print(f"box {entry['box']}: worst {worst[0]:.2f} um, {worst[1]} to {worst[2]} (at most {entry['max_um']})")
        if far:
            report.fault("distances", f"box {entry['box']}: {far} cells farther than {entry['max_um']} um from every group,"
                         f" worst {worst[1]} at {worst[0]:.2f} um from {worst[2]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cells to its plan.")
    parser.add_argument("database")
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--used", metavar="FILE", help="CSV of the spares that a fix rewired (instance,pin,net)")
    arguments = parser.parse_args()

    report = Report()
    used = {}
    try:
        if arguments.used is not None:
            used = read_used(arguments.used)
        if not os.path.exists(arguments.database):
            raise CannotRun(f"{arguments.database} does not exist")
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.database)
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise CannotRun(f"{arguments.database} holds no design")
        block = db.getChip().getBlock()
        if block.getName() != arguments.level:
            raise CannotRun(f"the database holds {block.getName()}, not {arguments.level}")
        settings = flow_settings(arguments.level)
        plan = read_plan(arguments.level)
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"
                             and not inst.getMaster().getName().startswith("fake")), key=lambda inst: inst.getBBox().xMin())
        groups = spare_groups(plan, partitions)
        anchors = {group["name"]: spare_anchor(block, group, partitions, settings) for group in groups}

        chains = {}
        for spec in setting(settings, "SCAN_CHAINS").split():
            clock, bit = spec.split(":")
            flops, fault = trace_chain(block, bit)
            chains[bit] = (clock, flops or [])
            if fault:
                report.fault("chains", f"chain {bit}: {fault}")

        members = [base for group in groups for _, base in group["members"]]
        flop_count = sum(1 for base in members if base == plan["flop"])
        print(f"{arguments.level}, {arguments.stage}: {len(groups)} groups, {len(members) - flop_count} gates and ties,"
              f" {flop_count} flops planned")
        found = check_cells(report, block, plan, groups, anchors)
        check_ties(report, block, plan, groups, found, used)
        check_flops(report, block, plan, groups, found, chains, settings, arguments.stage, used)
        if used:
            check_used(report, block, groups, used)
        with_spares = 0
        for bit, (clock, flops) in chains.items():
            spares = sum(1 for inst in flops if inst.getName().startswith("spare_"))
            with_spares += bool(spares)
            print(f"chain {bit} ({clock}): {len(flops)} flops, {spares} spare")
        print(f"{with_spares} of {len(chains)} chains hold spare flops")
        check_distances(report, block, plan, groups, found, partitions, settings)
    except CannotRun as error:
        print(f"FAIL the check can't run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL the check can't run: {type(error).__name__}: {error}")
        return 2

    present = len(found)
    report.close("spares", f"{present} of {len(members)} planned spares present, of their cell and FIRM")
    report.close("sites", f"every spare within {plan['site_tolerance_um']} um of its anchor")
    report.close("ties", "gates and ties dont-touch, inputs on their group's TIELO, outputs open"
                 + (f", {len(used)} used spares excepted" if used else ""))
    report.close("flops", f"{flop_count} flops on scan_en, on their clocks without a gate, scan only, chained"
                 + (", dont-touch" if arguments.stage == "routed" else ""))
    report.close("chains", f"{len(chains)} chains traced")
    reach = ", ".join(f"{entry['box']} {entry['max_um']} um" for entry in plan["distances"])
    report.close("distances", f"every logic cell within reach of a group ({reach})")
    if used:
        pins = sum(len(listed) for listed in used.values())
        report.close("used", f"{len(used)} used spares dont-touch, with exactly their {pins} listed pins on their nets")
    failed = sum(1 for faults in report.faults.values() if faults)
    total = 7 if used else 6
    print(f"spares: {'FAIL' if failed else 'PASS'} ({total - failed} of {total} checks passed)")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # openroad -python turns any sys.exit into exit code 1 with a traceback, even sys.exit(0).
    if code:
        os._exit(code)
