#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

SHIFT_PERIOD_PS = 4000
CLOCK_TO_OUTPUT_PS = 50
EXTRA_BITS = 192
ONE_IN = 8
KIT_MODELS = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
KIT_SUFFIX = "_ASAP7_75t_R"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ("models/fakeregfile_64x64.sv", "models/fakeram_256x64.sv")
CLOCK_PORTS = ("clk", "tod_clk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "tod_rst_n")


class CannotRun(Exception):
    pass


def run(command, log, timeout, directory=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=directory)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{' '.join(command[:2])} failed with {result.returncode}, see {log}")


# NETLISTS
# A placed database is written out as Verilog by OpenROAD.
def netlist_of(path, work, name):
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    if path.endswith(".v"):
        return path
    if not path.endswith(".odb"):
        raise CannotRun(f"{path} is neither a netlist nor a database")
    script = os.path.join(work, f"write_{name}.tcl")
    netlist = os.path.join(work, f"{name}.v")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {path}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], os.path.join(work, f"write_{name}.log"), 600)
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.:=\[\]]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


def expand(expression, widths):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        for item in split_items(expression[1:-1]):
            bits.extend(expand(item, widths))
        return bits
    if len(expression) == 1:
        name = expression[0]
        found = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", name)
        if found:
            digits = found[2].replace("_", "")
            return [f"1'b{digit}" for digit in digits.rjust(int(found[1]), "0")]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    raise CannotRun(f"unexpected connection {' '.join(expression)}")


def split_items(tokens):
    items, current, depth = [], [], 0
    for token in tokens:
        if token == "," and depth == 0:
            items.append(current)
            current = []
            continue
        depth += {"{": 1, "}": -1}.get(token, 0)
        current.append(token)
    if current:
        items.append(current)
    return items


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules, position = {}, 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        widths = {}
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                names = statement[1:]
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (item for item in names if item != ","):
                    if span:
                        widths[name] = span
                    if keyword != "wire":
                        module.ports[name] = (keyword, span)
            elif keyword == "assign":
                module.aliases.append((statement[1], statement[3]))
            else:
                pins, body = {}, statement[3:-1]
                for item in split_items(body):
                    pin, expression = item[1], item[3:-1]
                    pins[pin] = expand(expression, widths)
                module.instances[statement[1]] = (keyword, pins)
        module.widths = widths
        position += 1
    return modules


def model_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins, direction = {}, None
            for token in re.findall(r"\w+|\[[^\]]*\]|[;,()]", found[2]):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]", token) and token not in ("logic", "wire", "reg", "signed"):
                    pins[token] = direction
            directions[found[1]] = pins
    return directions


# CELL MODELS
# The kit has typical RVT models only, so each flavour that the netlist uses
# gets a run-time copy with its suffix. The copies keep each cell's function
# and drop its timing section, which only slows a zero-delay run down. The
# flops' outputs take a small delay, because the zero-delay clock tree would
# otherwise let a flop see its predecessor's new value on the same edge.
def function_only(found):
    text = found[0]
    cut = text.find("// Timing")
    if cut < 0:
        return text
    body = text[:cut]
    inputs = re.findall(r"\w+", " ".join(re.findall(r"\binput\b([^;]*);", body)))
    body += "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs if f"delayed_{name}" in body)
    if re.match(r"module\s+(?:DFF|SDF)", text):
        body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #{CLOCK_TO_OUTPUT_PS / 1000:g} (\1,", body)
    return body + "endmodule"


def write_cell_models(flavours, work):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives, bodies = {}, []
    for name in KIT_MODELS:
        path = os.path.join(kit, name)
        if not os.path.exists(path):
            raise CannotRun(f"no kit model {path}")
        text = open(path).read()
        for found in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(found[1], found[0])
        text = re.sub(r"\bprimitive\s+\w+.*?\bendprimitive", "", text, flags=re.S)
        bodies.append(re.sub(r"\bmodule\s.*?\bendmodule", function_only, text, flags=re.S))
    paths = []
    for flavour in flavours:
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as output:
            output.write("`timescale 1ns/10ps\n")
            for body in bodies:
                output.write(body.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
        paths.append(path)
    path = os.path.join(work, "primitives.v")
    with open(path, "w") as output:
        output.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    return [path] + paths


# CHAINS
class Level:
    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.driven = {}
        self.alias = {}
        for left, right in module.aliases:
            self.alias[left] = right
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = directions.get(cell, {}).get(pin)
                for index, net in enumerate(bits):
                    net = self.net(net)
                    full_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driven[(name, full_pin)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, full_pin))
        self.ports_on = {}
        for name, (direction, span) in module.ports.items():
            if direction != "output":
                continue
            bits = [name] if span is None else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
            for bit in bits:
                self.ports_on.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 16:
            name = self.alias[name]
            seen += 1
        return name

    def outputs_on(self, net):
        return self.ports_on.get(net, [])


def cell_kind(cell):
    if re.match(r"SDF[HL]x\d+_ASAP7", cell):
        return "flop"
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"INV\w*_ASAP7", cell):
        return "inverter"
    return None


def next_stop(level, net, partition_cell):
    stops, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        stops.extend(("port", port, inversions) for port in level.outputs_on(net) if port.startswith("scan_out"))
        for inst, pin in level.loads.get(net, []):
            cell = level.module.instances[inst][0]
            kind = cell_kind(cell)
            if kind == "flop" and pin == "SI":
                stops.append(("flop", inst, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = level.driven.get((inst, "Y"))
                if output is not None:
                    pending.append((output, inversions + (kind == "inverter")))
            elif cell == partition_cell and pin.startswith("scan_in["):
                stops.append(("partition", (inst, pin), inversions))
    return stops


def trace(level, start, end, partitions, partition_cell):
    flops, inverters, net, visited = 0, 0, level.net(start), set()
    while True:
        stops = next_stop(level, net, partition_cell)
        if len(stops) != 1:
            raise CannotRun(f"{level.module.name}: net {net} on the chain from {start} reaches {len(stops)} scan stops")
        kind, stop, inversions = stops[0]
        inverters += inversions
        if kind == "port":
            if stop != end:
                raise CannotRun(f"{level.module.name}: the chain from {start} ends on {stop}, not {end}")
            return flops, inverters
        if kind == "flop":
            if stop in visited:
                raise CannotRun(f"{level.module.name}: the chain from {start} loops at {stop}")
            visited.add(stop)
            flops += 1
            net = level.driven.get((stop, "QN"))
        else:
            inst, pin = stop
            if partitions is None:
                raise CannotRun(f"{level.module.name}: the chain from {start} enters {inst}, and no partition netlist was given")
            bit = pin[len("scan_in["):-1]
            inner_flops, inner_inverters = partitions[pin]
            flops += inner_flops
            inverters += inner_inverters
            net = level.driven.get((inst, f"scan_out[{bit}]"))
        if net is None:
            raise CannotRun(f"{level.module.name}: the chain from {start} stops at {stop}, whose output is open")


def scan_bits(module):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CannotRun(f"{module.name} has no scan_in or scan_out")
    span = module.ports["scan_in"][1]
    return list(range(min(span), max(span) + 1)) if span else [None]


def chains_of(level, partition_level, partition_cell):
    partitions = None
    if partition_level is not None:
        partitions = {}
        for bit in scan_bits(partition_level.module):
            partitions[f"scan_in[{bit}]"] = trace(partition_level, f"scan_in[{bit}]", f"scan_out[{bit}]", None, None)
    chains = {}
    for bit in scan_bits(level.module):
        chains[bit] = trace(level, f"scan_in[{bit}]", f"scan_out[{bit}]", partitions, partition_cell)
    return chains


# TESTBENCH
def write_bench(module, work, cycles):
    lines = ["`timescale 1ps/1ps", "module scan_shift_bench;"]
    connections = []
    for name, (direction, span) in module.ports.items():
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f".{name}({name})")
    width = abs(module.ports["scan_in"][1][0] - module.ports["scan_in"][1][1]) + 1
    lines += [f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle, file;",
              f"  {module.name} dut ({', '.join(connections)});",
              "  initial begin"]
    for name, (direction, span) in module.ports.items():
        if direction == "input" and name not in CLOCK_PORTS + ("scan_in",):
            lines.append(f"    {name} = {'~0' if name in HELD_HIGH else '0'};")
    for name in CLOCK_PORTS:
        if name in module.ports:
            lines.append(f"    {name} = 0;")
    half = SHIFT_PERIOD_PS // 2
    lines += ["    $readmemb(\"pattern.txt\", pattern);",
              "    file = $fopen(\"observed.txt\", \"w\");",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              f"      #{half // 2};",
              "      $fdisplay(file, \"%b\", scan_out);",
              "      scan_in = pattern[cycle];",
              f"      #{half - half // 2};"]
    lines += [f"      {name} = 1;" for name in CLOCK_PORTS if name in module.ports]
    lines += [f"      #{half};"]
    lines += [f"      {name} = 0;" for name in CLOCK_PORTS if name in module.ports]
    lines += ["    end", "    $fclose(file);", "    $finish;", "  end", "endmodule", ""]
    path = os.path.join(work, "bench.v")
    with open(path, "w") as output:
        output.write("\n".join(lines))
    return path


# ANALYSIS
# A chain of n flops returns the bit shifted in n cycles earlier, inverted
# once for every QN output and every inverter on the way.
def lag_of(sent, seen, polarity):
    for lag in range(0, len(seen) - EXTRA_BITS // 2):
        if all(seen[cycle] == str(sent[cycle - lag] ^ polarity) for cycle in range(lag, len(seen))):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", help="placed database (.odb) or netlist (.v) of the level")
    parser.add_argument("--partition", help="database or netlist of the partition, for a top whose chains pass through it")
    parser.add_argument("--partition-cell", default="etm_partition")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--table", help="write each chain's ports, traced flops and inverters and shift result to this file")
    arguments = parser.parse_args()

    failed = False
    if arguments.table and os.path.exists(arguments.table):
        os.remove(arguments.table)
    try:
        work = os.path.abspath(os.path.join(arguments.work, os.path.splitext(os.path.basename(arguments.level))[0]))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        netlists = [netlist_of(arguments.level, work, "level")]
        if arguments.partition:
            netlists.append(netlist_of(arguments.partition, work, "partition"))

        modules = {}
        for path in netlists:
            modules.update(parse_netlist(path))
        used = {cell for module in modules.values() for cell, _ in module.instances.values()}
        top_name = next((name for name in modules if name not in used), None)
        if top_name is None:
            raise CannotRun("the netlists have no top module")
        flavours = sorted({found[1] for cell in used if (found := re.search(r"_ASAP7_75t_(\w+)$", cell))})
        models = write_cell_models(flavours, work)
        macros = [os.path.join(ROOT, path) for path in MACRO_MODELS]
        directions = model_directions(models[1:] + macros)
        for module in modules.values():
            directions[module.name] = {name: direction for name, (direction, _) in module.ports.items()}
        missing = sorted(cell for cell in used if cell not in directions)
        if missing:
            raise CannotRun(f"no model for {', '.join(missing[:5])}")

        partition_module = modules.get(arguments.partition_cell) if top_name != arguments.partition_cell else None
        if arguments.partition_cell in used and partition_module is None:
            raise CannotRun(f"{top_name} holds {arguments.partition_cell} instances: give --partition")
        level = Level(modules[top_name], directions)
        partition_level = Level(partition_module, directions) if partition_module else None
        chains = chains_of(level, partition_level, arguments.partition_cell)
        longest = max(flops for flops, _ in chains.values())
        print(f"{top_name}: {len(chains)} chains traced in the netlist, longest {longest} flops")

        # A sparse pattern keeps the gate-level activity, and with it the run
        # time, low. Every flop still takes both values and both edges.
        cycles = longest + EXTRA_BITS
        generator = random.Random(2718)
        order = sorted(chains, reverse=True)
        sent = {bit: [int(generator.randrange(ONE_IN) == 0) for _ in range(cycles)] for bit in order}
        with open(os.path.join(work, "pattern.txt"), "w") as output:
            for cycle in range(cycles):
                output.write("".join(str(sent[bit][cycle]) for bit in order) + "\n")
        bench = write_bench(modules[top_name], work, cycles)

        simulation = os.path.join(work, "simulation")
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_bench", bench] + models + macros
            + [os.path.abspath(path) for path in netlists], os.path.join(work, "compile.log"), 900)
        run(["vvp", "-n", simulation], os.path.join(work, "simulation.log"), arguments.timeout, work)
        observed = [line.strip() for line in open(os.path.join(work, "observed.txt"))]
        if len(observed) != cycles:
            raise CannotRun(f"the simulation wrote {len(observed)} of {cycles} cycles")

        rows = []
        for position, bit in enumerate(order):
            flops, inverters = chains[bit]
            polarity = (flops + inverters) % 2
            seen = [line[position].lower() for line in observed]
            lag = lag_of(sent[bit], seen, polarity)
            unknown = sum(value not in "01" for value in seen[flops:])
            ok = lag == flops and unknown == 0
            failed |= not ok
            detail = f"{flops} flops, {inverters} inverter{'' if inverters == 1 else 's'}, expected {'inverted' if polarity else 'true'}"
            if lag is None:
                detail += f", pattern not seen ({unknown} unknown bits after {flops} cycles)"
            else:
                detail += f", pattern out after {lag} cycles"
            print(f"{'PASS' if ok else 'FAIL'} chain {bit}: {detail}")
            rows.append(f"{bit}\tscan_in[{bit}]\tscan_out[{bit}]\t{flops}\t{inverters}\t{lag}\t{unknown}\t{'PASS' if ok else 'FAIL'}")
        if arguments.table:
            with open(arguments.table, "w") as output:
                output.write("\n".join(["chain\tscan_in\tscan_out\tflops\tinverters\tlag\tunknown\tresult"] + rows) + "\n")
    except CannotRun as error:
        print(f"FAIL the check can't run: {error}")
        sys.exit(2)
    print("scan shift: FAIL" if failed else "scan shift: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
