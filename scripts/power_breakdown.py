import argparse
import hashlib
import json
import os
import re
import tomllib
from collections import Counter, defaultdict

import odb

FIGURES = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.005

# CELL NAMES OF THE FLOW
HOLD = re.compile(r"^hold(_leftover_)?\d+$")
REPAIR = re.compile(r"^(place|wire|load_slew|max_length|max_cap|fanout|rebuffer|split|clone|buffer)\d+$")
PORT_BUFFER = re.compile(r"^((input|output)\d+|scan_(in|out)_\d+_port|scan_en_port|[a-z]\w*_buffer)$")
SCAN_TREE = re.compile(r"^scan_en_tree_\d+$")
SPARE = re.compile(r"^spare_[a-z]+\d+_\w+_\d+$")
SYNTHESIS = re.compile(r"^_\d+_$")
CLOCK_NAME = re.compile(r"^(clkbuf_|delaybuf_|clock_)")

# KIT MASTERS
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}

# Each SRAM clock pin and the enable of its port, as the kit's Liberty times them.
ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}

# Register groups that a lever would put behind gates of their own, one gate a word.
GROUPS = (
    ("deficit registers", re.compile(r"^(g_port\[\d+\]\.u_scheduler\.deficit)\[(\d+)\]_reg$"), 17),
)

CLASSES = (
    ("SRAM macros", "block master with clock energy in the power run's Liberty"),
    ("SRAM allowance", "power.macro_mw of the limits, added by sign-off"),
    ("partitions", "block master of --partition-run, at power_mw of that run"),
    ("clock buffers, free clock", "buffer or inverter on a clock pin's path back to its port, no gate above it"),
    ("clock buffers, gated", "as above, below a clock gate"),
    ("clock gates", "ICG master"),
    ("flip-flops behind a gate", "CLK traced back through buffers and inverters reaches an ICG"),
    ("flip-flops on the free clock", "CLK traced back reaches the clock port"),
    ("hold buffers", "hold<n> of repair_timing -hold, hold_leftover_<n> of grt.tcl"),
    ("repair buffers", "place<n>, wire<n>, load_slew<n>, max_length<n>, rebuffer<n>, split<n>, clone<n> "
                       "of repair_design and repair_timing"),
    ("port buffers", "input<n>, output<n> of buffer_ports, scan_*_port, <port>_buffer of the top floorplan"),
    ("scan-enable tree", "scan_en_tree_<n> of buffer_tree.tcl"),
    ("spare cells", "spare_<group><nn>_<cell>_<k> of spares.tcl"),
    ("tie cells", "TIEHI or TIELO master outside the spares"),
    ("other logic", "synthesis names _<n>_"),
    ("physical cells", "filler and tap masters, no power"),
)


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def milli(watts):
    return watts * 1e3


# INPUTS
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    report = json.load(open(path))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    found = {}
    for name in FIGURES + ("power",):
        value = figures.get(f"{name}_mw" if name == "power" else f"{name}_power_mw")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no {name} power figure")
        found[name] = float(value)
    return report, found


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table at {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed power {fields[2:]}")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} twice")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_power_script(path):
    if not os.path.isfile(path):
        fail(f"no power script at {path}")
    text = open(path).read()
    found = {}
    for key in ("odb", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]+)"$', text, re.M)
        if not match:
            fail(f"{path} sets no ::so::{key}")
        found[key] = match[1]
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path} sets no ::so::libs")
    found["libs"] = re.findall(r'"([^"]+)"', match[1])
    return found


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity at {path}")
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: unparsed activity")
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        else:
            fail(f"{path} never applies its activity")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty file")


# The kit's SRAM Liberty gives capacitance in pF and voltage in V, so its
# internal power tables are energies in pJ.
def read_clock_energy(libs, masters):
    energy = {}
    for path in libs:
        if path.endswith(".gz"):
            continue
        if not os.path.isfile(path):
            fail(f"no Liberty at {path}")
        text = open(path).read()
        for master in masters:
            cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text)
            if not cell:
                continue
            if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
                fail(f"{path}: units other than pF and V")
            body = braced(text, cell.start())
            for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", body):
                block = braced(body, pin.start())
                if not re.search(r"\bclock\s*:\s*true", block):
                    continue
                edges = []
                for edge in ("rise_power", "fall_power"):
                    table = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]+)\"", block)
                    if not table:
                        fail(f"{path}: {master}/{pin[1]} has no {edge}")
                    edges.append(max(float(value) for value in table[1].split(",")))
                energy[master, pin[1]] = edges
    return energy


def read_allowances(path):
    if not os.path.isfile(path):
        fail(f"no limits at {path}")
    limits = tomllib.load(open(path, "rb"))
    allowances = limits.get("power", {}).get("macro_mw", {})
    if not allowances:
        fail(f"{path} states no power.macro_mw")
    return {master: float(value) for master, value in allowances.items()}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


# NETLIST
class Netlist:
    def __init__(self, block):
        self.masters = {}
        self.kinds = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_pins = defaultdict(list)
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            master = inst.getMaster()
            self.masters[name] = master.getName()
            self.kinds[name] = self.kind(master)
        self.drivers = {}
        self.loads = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            key = net.getName().replace("\\", "")
            drivers = []
            loads = []
            for iterm in net.getITerms():
                inst = iterm.getInst().getName().replace("\\", "")
                mterm = iterm.getMTerm()
                pin = mterm.getName()
                if iterm.isOutputSignal():
                    drivers.append(("cell", inst, pin))
                    self.outputs[inst].append(key)
                elif iterm.isInputSignal():
                    loads.append(("cell", inst, pin))
                    self.inputs[inst].append((pin, key))
                    if mterm.getSigType() == "CLOCK":
                        self.clock_pins[inst].append((pin, key))
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    drivers.append(("port", bterm.getName(), ""))
                else:
                    loads.append(("port", bterm.getName(), ""))
            self.drivers[key] = drivers
            self.loads[key] = loads

    @staticmethod
    def kind(master):
        name = master.getName()
        if master.getType() in PHYSICAL_TYPES:
            return "physical"
        if master.isBlock():
            return "block"
        clocked = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
        if CLOCK_GATE_MASTER.match(name):
            return "gate"
        if master.isSequential():
            if not clocked:
                fail(f"sequential master {name} has no clock pin")
            return "register"
        if clocked:
            fail(f"combinational master {name} has a clock pin")
        return "buffer" if BUFFER_MASTER.match(name) else "logic"

    def driver(self, net):
        drivers = self.drivers.get(net)
        if not drivers:
            fail(f"net {net} has no driver")
        if len(drivers) > 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # From a clock pin's net back to its port: the buffers, inverters and
    # gates on the way, nearest first.
    def clock_path(self, net):
        path = []
        while True:
            kind, who, _ = self.driver(net)
            if kind == "port":
                return path, who
            if who in path:
                fail(f"clock loop through {who}")
            path.append(who)
            if self.kinds[who] == "buffer":
                upstream = [key for _, key in self.inputs[who]]
            elif self.kinds[who] == "gate":
                upstream = [key for _, key in self.clock_pins[who]]
            else:
                fail(f"clock net {net} is driven by {who} ({self.masters[who]}), neither a buffer, an inverter nor a clock gate")
            if len(upstream) != 1:
                fail(f"{who} on a clock path has {len(upstream)} clock inputs")
            net = upstream[0]


# UNITS
def unit_of(name, level):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return f"{level} (own)"
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


# Units reached from a net, walking through combinational cells until
# registers, gates or macros (forward), or back to them (backward).
def reach(netlist, start, forward, sink_unit, memo):
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if net in memo and not expanded:
            continue
        if forward:
            cells = [who for kind, who, _ in netlist.loads.get(net, []) if kind == "cell"]
        else:
            cells = [who for kind, who, _ in netlist.drivers.get(net, []) if kind == "cell"]
        nexts = []
        for cell in cells:
            if cell in sink_unit:
                continue
            if forward:
                nexts += netlist.outputs[cell]
            else:
                nexts += [key for _, key in netlist.inputs[cell]]
        if not expanded:
            memo[net] = None
            stack.append((net, True))
            stack += [(key, False) for key in nexts if key not in memo]
            continue
        units = set()
        for cell in cells:
            if cell in sink_unit:
                units.add(sink_unit[cell])
        for key in nexts:
            if memo.get(key):
                units |= memo[key]
        memo[net] = frozenset(units)
    return memo[start] or frozenset()


# TABLES
def table(header, rows, aligns):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if align == "r" else text.ljust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in cells] + [rule, ""]


def figure(value, digits=3):
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by macro, cell class and RTL unit.")
    parser.add_argument("run", help="sign-off run folder of the level (report.json, power/, activity/)")
    parser.add_argument("--odb", help="final database, by default the one that the power run read")
    parser.add_argument("--limits", required=True, help="the level's limits, for power.macro_mw")
    parser.add_argument("--partition-run", help="sign-off run folder of the partition, needed at the top")
    parser.add_argument("--output", help="also write the tables to this file")
    arguments = parser.parse_args()

    report, figures = read_report(os.path.join(arguments.run, "report.json"))
    level = report.get("top") or fail("report.json names no top")
    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    script = read_power_script(os.path.join(arguments.run, "power", "power.tcl"))
    activity = read_activity(script["annotate"])
    allowances = read_allowances(arguments.limits)

    database = script["odb"]
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            fail(f"no database at {arguments.odb}")
        if sha256(arguments.odb) != sha256(database):
            fail(f"{arguments.odb} is not the database {database} that the power run read")
        database = arguments.odb
    if not os.path.isfile(database):
        fail(f"no database at {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if block.getName() != level:
        fail(f"{database} holds {block.getName()}, the report {level}")
    netlist = Netlist(block)

    missing = sorted(set(rows) - set(netlist.masters))
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in the database, first {missing[0]}")
    extra = sorted(set(netlist.masters) - set(rows))
    if extra:
        fail(f"{len(extra)} instances of the database are not in instances.tsv, first {extra[0]}")
    for name, (cell, _) in rows.items():
        if netlist.masters[name] != cell:
            fail(f"{name} is {cell} in instances.tsv and {netlist.masters[name]} in the database")

    # MACROS
    partitions = {}
    if arguments.partition_run:
        partition_report, partition_figures = read_report(os.path.join(arguments.partition_run, "report.json"))
        partitions[partition_report.get("top")] = partition_figures["power"]
    blocks = sorted(name for name, kind in netlist.kinds.items() if kind == "block")
    srams = [name for name in blocks if netlist.masters[name] not in partitions]
    energy = read_clock_energy(script["libs"], {netlist.masters[name] for name in srams})
    for name in blocks:
        master = netlist.masters[name]
        if master in partitions:
            if any(rows[name][1]):
                fail(f"{name} has power of its own in instances.tsv")
            continue
        for pin, _ in netlist.clock_pins[name]:
            if (master, pin) not in energy:
                fail(f"{name} is {master}, neither a macro with clock energy in the power run's Liberty "
                     f"nor a partition of --partition-run")

    # CLOCK NETWORK
    sink_unit = {}
    for name, kind in netlist.kinds.items():
        if SPARE.match(name):
            sink_unit[name] = "spare cells"
        elif kind == "block" and "." not in name:
            sink_unit[name] = name
        elif kind in ("register", "gate", "block"):
            sink_unit[name] = unit_of(name, level)
    clock_buffers = {}
    buffer_units = defaultdict(Counter)
    register_gated = {}
    register_paths = {}
    roots = Counter()
    for name, kind in netlist.kinds.items():
        if kind not in ("register", "block"):
            continue
        pins = netlist.clock_pins[name]
        if kind == "register" and len(pins) != 1:
            fail(f"register {name} has {len(pins)} connected clock pins")
        if kind == "block" and not pins:
            fail(f"macro {name} has no connected clock pin")
        for pin, net in pins:
            path, root = netlist.clock_path(net)
            gated = [netlist.kinds[who] == "gate" for who in path]
            if kind == "register":
                register_gated[name] = any(gated)
                register_paths[name] = path
            roots[root, "behind a gate" if any(gated) else "free clock", kind] += 1
            for index, who in enumerate(path):
                buffer_units[who][sink_unit[name]] += 1
                if netlist.kinds[who] == "buffer":
                    clock_buffers[who] = any(gated[index + 1:])
    for name in netlist.masters:
        if CLOCK_NAME.match(name) and name not in clock_buffers:
            fail(f"{name} is named as a clock buffer and lies on no clock path")

    # CLASSES
    def classify(name):
        kind = netlist.kinds[name]
        master = netlist.masters[name]
        if kind == "physical":
            return "physical cells"
        if kind == "block":
            return "SRAM macros" if name in srams else "partitions"
        if SPARE.match(name):
            return "spare cells"
        if name in clock_buffers:
            return "clock buffers, gated" if clock_buffers[name] else "clock buffers, free clock"
        if kind == "gate":
            return "clock gates"
        if kind == "register":
            return "flip-flops behind a gate" if register_gated[name] else "flip-flops on the free clock"
        if kind == "buffer" and HOLD.match(name):
            return "hold buffers"
        if REPAIR.match(name):
            return "repair buffers"
        if kind == "buffer" and PORT_BUFFER.match(name):
            return "port buffers"
        if kind == "buffer" and SCAN_TREE.match(name):
            return "scan-enable tree"
        if TIE_MASTER.match(master):
            return "tie cells"
        if kind in ("logic", "buffer") and SYNTHESIS.match(name):
            return "other logic"
        fail(f"cannot classify {name} ({master})")

    classes = {name: classify(name) for name in rows}
    for name, cell_class in classes.items():
        if cell_class == "physical cells" and rows[name][1][3] != 0:
            fail(f"physical cell {name} draws power")

    # INSTANCE POWER IN mW
    power = {}
    for name, (master, values) in rows.items():
        internal, switching, leakage, total = (milli(value) for value in values)
        extra = 0.0
        if name in srams:
            extra = allowances.get(master, 0.0)
        elif netlist.kinds[name] == "block":
            extra = partitions[master]
        power[name] = [internal, switching, leakage, extra, total + extra]
    total = sum(values[4] for values in power.values())
    macro_total = sum(power[name][4] for name in blocks)
    if abs(total - figures["power"]) > TOLERANCE_MW:
        fail(f"instances, allowances and partitions give {total:.3f} mW, the report {figures['power']:.3f} mW")
    if abs(macro_total - figures["macro"]) > TOLERANCE_MW:
        fail(f"macros give {macro_total:.3f} mW, the report {figures['macro']:.3f} mW")

    # UNITS OF THE OTHER CELLS
    forward_memo = {}
    backward_memo = {}
    shares = {}
    unreached = []
    for name in rows:
        if classes[name] == "physical cells":
            continue
        if name in sink_unit:
            shares[name] = {sink_unit[name]: 1.0}
        elif classes[name] == "spare cells":
            shares[name] = {"spare cells": 1.0}
        elif name in clock_buffers:
            counts = buffer_units[name]
            shares[name] = {unit: count / sum(counts.values()) for unit, count in counts.items()}
        else:
            units = set()
            for net in netlist.outputs[name]:
                units |= reach(netlist, net, True, sink_unit, forward_memo)
            if not units:
                for _, net in netlist.inputs[name]:
                    units |= reach(netlist, net, False, sink_unit, backward_memo)
            if not units:
                units = {"(no register reached)"}
                unreached.append(name)
            shares[name] = {unit: 1.0 / len(units) for unit in units}

    lines = [f"Power of {level} on run {os.path.abspath(arguments.run)}", f"database {os.path.abspath(database)}", ""]

    # SIGN-OFF BREAKDOWN
    lines += ["Sign-off breakdown (report.json)", ""]
    lines += table(["Figure", "mW"], [[name, figure(figures[name])] for name in FIGURES + ("power",)], "lr")
    tsv_total = sum(milli(values[3]) for _, values in rows.values())
    lines += [f"instances.tsv adds up to {tsv_total:.3f} mW, allowances {sum(power[name][3] for name in srams):.3f} mW, "
              f"partitions {sum(power[name][3] for name in blocks if name not in srams):.3f} mW, total {total:.3f} mW", ""]
    groups = defaultdict(float)
    for name, cell_class in classes.items():
        if cell_class.startswith("clock"):
            groups["clock"] += power[name][4]
        elif netlist.kinds[name] == "register":
            groups["sequential"] += power[name][4]
        elif netlist.kinds[name] == "block":
            groups["macro"] += power[name][4]
        else:
            groups["combinational"] += power[name][4]
    lines += table(["Group", "Report mW", "Instances mW"],
                   [[key, figure(figures[key]), figure(groups[key])]
                    for key in ("clock", "sequential", "combinational", "macro")],
                   "lrr")

    # MACROS
    lines += ["Macros (clock pins from the Liberty energy and the annotated edge rate)", ""]
    macro_rows = []
    for name in blocks:
        master = netlist.masters[name]
        internal, switching, leakage, extra, whole = power[name]
        if name in srams:
            pins = []
            clock = 0.0
            for pin, _ in sorted(netlist.clock_pins[name]):
                if (master, pin) not in energy:
                    fail(f"no clock energy for {master}/{pin}")
                rate = activity.get(f"{name}.{pin}") or fail(f"no activity on {name}/{pin}")
                clock += sum(energy[master, pin]) / 2 * 1e-12 * rate[0] * 1e3
                pins.append(f"{pin} {energy[master, pin][0]:g} pJ")
            macro_rows.append([name, master, ", ".join(pins), figure(clock), figure(internal), figure(switching),
                               figure(leakage), figure(extra), figure(whole)])
        else:
            macro_rows.append([name, master, "own run", "", "", "", "", figure(extra), figure(whole)])
    macro_rows.append(["total", "", "", "", "", "", "", "", figure(macro_total)])
    lines += table(["Instance", "Cell", "Clock pins", "Clock mW", "Internal", "Switching", "Leakage", "Added", "Total mW"],
                   macro_rows, "lllrrrrrr")

    # CLASSES
    lines += ["Power by cell class (mW)", ""]
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell_class in classes.items():
        entry = sums[cell_class]
        entry[0] += 1
        entry[1] += power[name][0]
        entry[2] += power[name][1]
        entry[3] += power[name][2]
        entry[4] += power[name][4] - (power[name][3] if name in srams else 0.0)
        if name in srams:
            sums["SRAM allowance"][0] += 1
            sums["SRAM allowance"][4] += power[name][3]
    class_rows = []
    for cell_class, _ in CLASSES:
        if cell_class in sums:
            count, internal, switching, leakage, whole = sums[cell_class]
            class_rows.append([cell_class, count, figure(internal), figure(switching), figure(leakage), figure(whole),
                               f"{100 * whole / total:.1f}"])
    class_rows.append(["total", len(rows), "", "", "", figure(total), "100.0"])
    lines += table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], class_rows, "lrrrrrr")
    lines += ["How each class is recognised, in this order:", ""]
    lines += [f"- {cell_class}: {rule}" for cell_class, rule in CLASSES if cell_class in sums] + [""]
    lines += table(["Clock port", "Path", "Sink", "Count"],
                   [[root, path, kind, count] for (root, path, kind), count in sorted(roots.items())], "lllr")

    # UNITS
    lines += ["Power by RTL unit (mW). Registers, gates and macros by their names. A clock buffer is split",
              "over the units of the sinks below it by their count. Any other cell goes evenly to the units",
              "of the registers, gates and macros that its outputs reach first through combinational cells,",
              "or failing those, to the units of those that reach its inputs.", ""]
    unit_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, split in shares.items():
        cell_class = classes[name]
        for unit, share in split.items():
            entry = unit_sums[unit]
            part = power[name][4] * share
            if cell_class.startswith("flip-flops"):
                entry[0] += 1
                entry[1] += part
            elif cell_class.startswith("clock"):
                entry[2] += part
            elif cell_class in ("SRAM macros", "partitions"):
                entry[3] += part
            else:
                entry[4] += part
    unit_rows = []
    for unit, (flops, registers, clock, macros, logic) in sorted(unit_sums.items(), key=lambda item: -sum(item[1][1:])):
        whole = registers + clock + macros + logic
        unit_rows.append([unit, flops, figure(macros), figure(registers), figure(clock), figure(logic), figure(whole),
                          f"{100 * whole / total:.1f}"])
    attributed = sum(sum(entry[1:]) for entry in unit_sums.values())
    if abs(attributed - total) > TOLERANCE_MW:
        fail(f"units add up to {attributed:.3f} mW of {total:.3f} mW")
    unit_rows.append(["total", sum(entry[0] for entry in unit_sums.values()), "", "", "", "", figure(attributed), "100.0"])
    lines += table(["Unit", "Flops", "Macros", "Flop power", "Clock tree", "Logic", "Total", "%"], unit_rows, "lrrrrrrr")
    module_sums = defaultdict(lambda: [0, 0.0])
    for unit, entry in unit_sums.items():
        if re.search(r"\[\d+\]", unit):
            module = module_sums[re.sub(r"\[\d+\]", "[*]", unit)]
            module[0] += 1
            module[1] += sum(entry[1:])
    if module_sums:
        lines += table(["Units together", "Instances", "Total mW"],
                       [[module, count, figure(whole)] for module, (count, whole) in sorted(module_sums.items())], "lrr")
    lines += [f"{len(unreached)} cells reach no register, gate or macro either way"
              + (f": {', '.join(sorted(unreached)[:5])}" if unreached else ""), ""]

    # LEVER FIGURES
    lines += ["SRAM clock pins behind a gate on their port's enable (duty from the annotated enable)", ""]
    pin_rows = []
    now = gated = 0.0
    for name in srams:
        master = netlist.masters[name]
        for pin, _ in sorted(netlist.clock_pins[name]):
            enable = ENABLES.get(pin) or fail(f"no enable known for {master}/{pin}")
            rate = activity[f"{name}.{pin}"][0]
            duty = activity.get(f"{name}.{enable}") or fail(f"no activity on {name}/{enable}")
            pin_now = sum(energy[master, pin]) / 2 * 1e-12 * rate * 1e3
            now += pin_now
            gated += pin_now * duty[1]
            pin_rows.append([f"{name}/{pin}", enable, figure(duty[1], 4), figure(pin_now), figure(pin_now * duty[1]),
                             figure(pin_now * (1 - duty[1]))])
    pin_rows.append(["total", "", "", figure(now), figure(gated), figure(now - gated)])
    lines += table(["Clock pin", "Enable", "Duty", "Now mW", "Gated mW", "Saving mW"], pin_rows, "llrrrr")

    # Clock tree share of a register: its leaf buffer's power over that
    # buffer's sinks, and the same for every buffer above it.
    def tree_share(name):
        path = register_paths[name]
        shares = [power[who][4] / sum(buffer_units[who].values()) for who in path]
        return (shares[0] if path else 0.0), sum(shares[1:])

    sinks_of = Counter()
    for (root, _, _), count in roots.items():
        sinks_of[root] += count
    main_clock = sinks_of.most_common(1)[0][0]
    clock_rate = activity.get(main_clock, (0.0, 0.0))[0] / 2 or fail(f"no activity on the clock port {main_clock}")
    families = defaultdict(list)
    for name, cell_class in classes.items():
        if cell_class == "flip-flops on the free clock":
            families[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    family_rows = []
    for family, members in families.items():
        own = sum(power[name][4] for name in members)
        leaf = sum(tree_share(name)[0] for name in members)
        upper = sum(tree_share(name)[1] for name in members)
        toggles = [(activity.get(f"{name}.QN") or fail(f"no activity on {name}/QN"))[0] / clock_rate for name in members]
        family_rows.append([family, len(members), own, leaf, upper, sum(toggles) / len(toggles)])
    family_rows.sort(key=lambda row: -(row[2] + row[3] + row[4]))
    free_total = [sum(row[column] for row in family_rows) for column in (1, 2, 3, 4)]
    lines += [f"Flip-flops on the free clock, the 12 largest of {len(family_rows)} register families (mW); "
              f"all {free_total[0]} draw {free_total[1]:.3f} mW, with {free_total[2]:.3f} mW of leaf buffers "
              f"and {free_total[3]:.3f} mW of the tree above", ""]
    lines += table(["Family", "Flops", "Own", "Leaf buffers", "Tree above", "Toggles a cycle"],
                   [[row[0], row[1], figure(row[2]), figure(row[3]), figure(row[4]), figure(row[5], 4)]
                    for row in family_rows[:12]], "lrrrrr")

    gates = [name for name, cell_class in classes.items() if cell_class == "clock gates"]
    gate_mean = sum(power[name][4] for name in gates) / len(gates) if gates else 0.0
    for group, pattern, width in GROUPS:
        words = defaultdict(list)
        for name, cell_class in classes.items():
            match = pattern.match(name)
            if match and cell_class.startswith("flip-flops"):
                toggles = activity.get(f"{name}.QN") or fail(f"no activity on {name}/QN")
                words[match[1], int(match[2]) // width].append((name, toggles[0] / clock_rate))
        if not words:
            continue
        members = [name for bits in words.values() for name, _ in bits]
        own = sum(power[name][4] for name in members)
        leaf = sum(tree_share(name)[0] for name in members)
        upper = sum(tree_share(name)[1] for name in members)
        low = sum(max(toggle for _, toggle in bits) for bits in words.values()) / len(words)
        high = sum(min(1.0, sum(toggle for _, toggle in bits)) for bits in words.values()) / len(words)
        lines += [f"{group}: {len(members)} flip-flops in {len(words)} words of {width} bits, {own:.3f} mW of "
                  f"their own, {leaf:.3f} mW of leaf buffers and {upper:.3f} mW of the tree above. A word "
                  f"changes on {100 * low:.2f} to {100 * high:.2f} % of cycles on average (its busiest bit's "
                  f"toggles to the sum of its bits'). The level's {len(gates)} clock gates draw "
                  f"{1e3 * gate_mean:.2f} uW each on average.", ""]

    vt_rows = []
    vts = defaultdict(lambda: [0, 0.0])
    for name, (master, values) in rows.items():
        if classes[name] in ("physical cells", "partitions"):
            continue
        match = VT_SUFFIX.search(master)
        key = match[1] if match else ("macro" if netlist.kinds[name] == "block" else fail(f"no Vt in {master}"))
        vts[key][0] += 1
        vts[key][1] += milli(values[2])
    for key, (count, leakage) in sorted(vts.items()):
        vt_rows.append([key, count, figure(leakage)])
    lines += ["Leakage by threshold voltage", ""]
    lines += table(["Vt", "Cells", "Leakage mW"], vt_rows, "lrr")

    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text + "\n")


main()
