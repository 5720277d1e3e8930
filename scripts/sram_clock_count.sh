#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

root=.
work=build/checks/sram_clock_count
monitor=scripts/sram_clock_count.sv
while [[ $# -gt 0 ]]; do
  case $1 in
    --root) root=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --monitor) monitor=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR] [--work DIR] [--monitor FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL the check can't run: $1"
  exit 2
}

command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
root=$(realpath "$root") || fail "no tree $root"
monitor=$(realpath "$monitor") || fail "no monitor $monitor"
[[ -f $root/design.json ]] || fail "$root has no design.json"
[[ -f $monitor ]] || fail "no monitor $monitor"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
limits=$root/signoff/etm_top.limits.toml
[[ -f $limits ]] || fail "no limits file $limits"

rm -rf "$work"
mkdir -p "$work" || fail "can't make $work"
work=$(realpath "$work")

# SOURCES
# The design's files and the bench's, as the tree's design.json lists them.
mapfile -t files < <(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
') || fail "can't read the file lists of $root/design.json"
[[ ${#files[@]} -gt 0 ]] || fail "empty file list in $root/design.json"
sources=()
for name in "${files[@]}"; do
  [[ -f $root/$name ]] || fail "$root has no $name"
  sources+=("$root/$name")
done
for model in models/fakeregfile_64x64.sv models/fakeram_256x64.sv; do
  [[ -f $root/$model ]] || fail "$root has no $model"
done

# The power figure rests on this run, so it must stand in the bench's run list.
(cd "$root" && python3 -c '
import json, sys
sys.exit(0 if "+test=workload" in json.load(open("design.json"))["bench"]["plusargs"] else 1)
') || fail "no +test=workload run in $root/design.json"


# BUILD
start=$SECONDS
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -j 4 --Mdir "$work/obj" --top-module etm_tb -o bench \
  "${sources[@]}" "$root/models/fakeregfile_64x64.sv" "$root/models/fakeram_256x64.sv" "$project/scripts/icg_model.sv" \
  "$monitor" > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log"; fail "verilator failed, see $work/build.log"; }
build_seconds=$((SECONDS - start))

# RUN
# Sign-off runs the bench the same way, with the period as the last plusarg.
start=$SECONDS
(cd "$root" && timeout 1800 "$work/obj/bench" +test=workload +period_ns=1.111) > "$work/run.log" 2>&1
status=$?
run_seconds=$((SECONDS - start))
[[ $status -eq 124 ]] && fail "the bench ran past 1800 s, see $work/run.log"
echo "sram clock count: build $build_seconds s, workload run $run_seconds s, bench exit $status"

# TABLE AND POWER
python3 - "$work/run.log" "$work/sram_clock_count.txt" "$liberty" "$limits" "$status" "$root" <<'PYTHON'
import re
import sys
import tomllib

log_path, table_path, liberty_folder, limits_path, bench_status, root = sys.argv[1:]

def stop(message):
    print(f"sram clock count: FAIL {message}")
    sys.exit(1)

# EXPECTED PINS
macros = {}
for part in range(4):
    for bank in range(4):
        macros[f"u_part{part}.u_store.g_bank[{bank}].u_bank.u_macro"] = "fakeregfile_64x64"
macros["u_repl_queue.u_ram.u_macro"] = "fakeregfile_64x64"
for bank in range(4):
    macros[f"u_mcast_walker.gen_head_bank[{bank}].u_ram.u_macro"] = "fakeram_256x64"
macros["u_mcast_walker.u_chain_ram.u_macro"] = "fakeram_256x64"
clock_pins = {"fakeregfile_64x64": ["rclk", "wclk"], "fakeram_256x64": ["clk"]}
expected = ["clk"] + [f"{macro}.{pin}" for macro, cell in macros.items() for pin in clock_pins[cell]]

# BENCH RESULT
# The monitor prints after $finish, so the bench's own last line comes before its lines.
lines = open(log_path).read().splitlines()
bench_lines = [line for line in lines if not line.startswith("sram_clock_count:") and not line.startswith("- ")]
if not bench_lines or bench_lines[-1] != "BENCH PASS":
    last = bench_lines[-1] if bench_lines else "nothing"
    stop(f"the bench did not end on BENCH PASS (exit {bench_status}, last line: {last})")
if bench_status != "0":
    stop(f"the bench printed BENCH PASS but exited {bench_status}")

# MONITOR LINES
windows = {}
counts = {}
number = r"[0-9]+(?:\.[0-9]+)?"
for line in lines:
    if not line.startswith("sram_clock_count:"):
        continue
    found = re.fullmatch(rf"sram_clock_count: window (run|release) from ({number}) ns to ({number}) ns", line)
    if found:
        windows[found[1]] = (float(found[2]), float(found[3]))
        continue
    found = re.fullmatch(rf"sram_clock_count: pin (\S+) run ([0-9]+) ({number}) release ([0-9]+) ({number})", line)
    if found:
        if found[1] in counts:
            stop(f"pin {found[1]} printed twice")
        counts[found[1]] = {"run": int(found[2]), "release": int(found[4])}
        continue
    stop(f"unparsed monitor line: {line}")

for name in ("run", "release"):
    if name not in windows:
        stop(f"no {name} window in the monitor's lines")
    if windows[name][1] <= windows[name][0]:
        stop(f"empty {name} window")
missing = [pin for pin in expected if pin not in counts]
if missing:
    stop(f"no count for {len(missing)} pins, first {missing[0]}")
unexpected = [pin for pin in counts if pin not in expected]
if unexpected:
    stop(f"unexpected pin {unexpected[0]}")
for window in ("run", "release"):
    if counts["clk"][window] == 0:
        stop(f"the free clock has no edge in the {window} window")
# The gate of an idle macro opens on no cycle, so a pin without an edge is listed and does not fail.
never = [pin for pin in expected if counts[pin]["run"] == 0]

# LIBERTY
def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    stop("unbalanced Liberty group")

def single_value(group, kind, where):
    found = re.search(rf"{kind}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]+)\"", group)
    if not found:
        stop(f"no {kind} in {where}")
    values = {float(value) for value in found[1].split(",")}
    # The table would need the pin's slew if its entries differed.
    if len(values) != 1:
        stop(f"{kind} of {where} depends on slew: {found[1]}")
    return values.pop()

library = {}
for cell in clock_pins:
    path = f"{liberty_folder}/{cell}.lib"
    try:
        text = open(path).read()
    except OSError:
        stop(f"can't read {path}")
    units = {
        "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)",
        "voltage_unit": r"voltage_unit\s*:\s*\"1V\"",
        "leakage_power_unit": r"leakage_power_unit\s*:\s*\"1uW\"",
    }
    for unit, pattern in units.items():
        if not re.search(pattern, text):
            stop(f"{path} has no {unit} that this script reads (1 pF, 1 V, 1 uW)")
    leakage = re.search(r"(?<![a-z_])cell_leakage_power\s*:\s*([0-9.]+)", text)
    if not leakage:
        stop(f"no cell_leakage_power in {path}")
    energy = {}
    for pin in clock_pins[cell]:
        start = re.search(rf"pin\s*\(\s*{pin}\s*\)", text)
        if not start:
            stop(f"no pin {pin} in {path}")
        group = block(text, start.start())
        power = block(group, group.index("internal_power"))
        energy[pin] = (single_value(power, "rise_power", f"{cell}/{pin}"), single_value(power, "fall_power", f"{cell}/{pin}"))
    library[cell] = {"energy": energy, "leakage_mw": float(leakage[1]) / 1000.0}

try:
    allowance = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"no power.macro_mw in {limits_path}: {error}")
for cell in clock_pins:
    if cell not in allowance:
        stop(f"no allowance for {cell} in {limits_path}")

# POWER
# Every counted rising edge of a pin comes with one falling edge, and the Liberty charges both.
def macro_power(macro, window):
    cell = macros[macro]
    span_ns = windows[window][1] - windows[window][0]
    clock_mw = 0.0
    for pin in clock_pins[cell]:
        rise, fall = library[cell]["energy"][pin]
        clock_mw += counts[f"{macro}.{pin}"][window] * (rise + fall) / span_ns
    return clock_mw, clock_mw + allowance[cell] + library[cell]["leakage_mw"]

report = []
report.append(f"tree {root}, run +test=workload +period_ns=1.111")
for window, title in (("run", "whole run"), ("release", "from rst_n release")):
    low, high = windows[window]
    cycles = counts["clk"][window]
    report.append(f"window {title}: {low:.3f} ns to {high:.3f} ns, {cycles} clk edges, "
                  f"{cycles / (high - low):.4f} edges per ns")
report.append("")
report.append("| pin | edges, whole run | per clk cycle | edges, from release | per clk cycle |")
report.append("| --- | ---: | ---: | ---: | ---: |")
for pin in expected:
    run = counts[pin]["run"]
    release = counts[pin]["release"]
    report.append(f"| {pin} | {run} | {run / counts['clk']['run']:.4f} | {release} | "
                  f"{release / counts['clk']['release']:.4f} |")
report.append("")
for cell in clock_pins:
    pins = ", ".join(f"{pin} rise {rise} pJ fall {fall} pJ" for pin, (rise, fall) in library[cell]["energy"].items())
    report.append(f"{cell}: {pins}, leakage {library[cell]['leakage_mw']:.4f} mW, allowance {allowance[cell]} mW")
report.append("")
report.append("| macro | cell | clock pins mW, whole run | total mW, whole run | clock pins mW, from release | total mW, from release |")
report.append("| --- | --- | ---: | ---: | ---: | ---: |")
power = {}
for macro, cell in macros.items():
    power[macro] = {window: macro_power(macro, window) for window in ("run", "release")}
    report.append(f"| {macro} | {cell} | {power[macro]['run'][0]:.3f} | {power[macro]['run'][1]:.3f} | "
                  f"{power[macro]['release'][0]:.3f} | {power[macro]['release'][1]:.3f} |")

def group_power(members):
    return [sum(power[macro][window][field] for macro in members) for window in ("run", "release") for field in (0, 1)]

groups = []
for part in range(4):
    groups.append((f"u_part{part}, 4 macros", group_power([macro for macro in macros if macro.startswith(f"u_part{part}.")])))
partition_rows = [row for _, row in groups]
groups.append(("partition mean", [sum(column) / 4 for column in zip(*partition_rows)]))
top = [macro for macro in macros if not macro.startswith("u_part")]
groups.append((f"top, {len(top)} macros", group_power(top)))
groups.append((f"block, {len(macros)} macros", group_power(list(macros))))
report.append("")
report.append("| group | clock pins mW, whole run | total mW, whole run | clock pins mW, from release | total mW, from release |")
report.append("| --- | ---: | ---: | ---: | ---: |")
for title, row in groups:
    report.append(f"| {title} | " + " | ".join(f"{value:.3f}" for value in row) + " |")
report.append("")
report.append(f"pins with no edge in the whole run: {len(never)}")
for pin in never:
    report.append(f"- {pin}")

with open(table_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

print("sram clock count: PASS")
PYTHON
exit $?
