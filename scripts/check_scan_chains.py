#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) in (scan_in\[\d+\]) out (scan_out\[\d+\]) length (\d+) inversions (\d+)$")
FLOP_LINE = re.compile(r"  (\S+)$")
TABLE_HEADER = "chain\tscan_in\tscan_out\tflops\tinverters\tlag\tunknown\tresult"


class CannotRun(Exception):
    pass


# HAND-OFF FILE
# Comments, then each chain's line followed by its flops, one a line.
def read_chain_file(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    chains, current, seen = {}, None, {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#") and current is None:
            continue
        found = CHAIN_LINE.match(line)
        if found:
            bit = int(found[1])
            if bit in chains:
                raise CannotRun(f"{path}:{number}: chain {bit} appears twice")
            current = {"clock": found[2], "in": found[3], "out": found[4], "length": int(found[5]),
                       "inversions": int(found[6]), "flops": [], "line": number}
            chains[bit] = current
            continue
        found = FLOP_LINE.match(line)
        if found and current is not None:
            name = found[1]
            if name in seen:
                raise CannotRun(f"{path}:{number}: {name} is listed again, first on line {seen[name]}")
            seen[name] = number
            current["flops"].append(name)
            continue
        raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise CannotRun(f"{path} holds no chain")
    return chains


# SIMULATION
# scripts/scan_shift_sim.py traces and shifts every chain of the database and
# writes one row a chain.
def simulate(database, partition, work, timeout):
    table = os.path.join(work, "chains.tsv")
    log = os.path.join(work, "scan_shift.log")
    command = [sys.executable, os.path.join(ROOT, "scripts/scan_shift_sim.py"), database, "--work", work, "--table", table,
               "--timeout", str(timeout)]
    if partition:
        command += ["--partition", partition]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout + 1800)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the scan shift simulation ran past {timeout + 1800} s, see {log}")
    lines = open(log).read().splitlines()
    for line in lines:
        if re.match(r"scan shift: |FAIL the check can.t run|\S+: \d+ chains traced", line):
            print(f"  {line}")
    if result.returncode not in (0, 1) or not os.path.exists(table):
        raise CannotRun(f"the scan shift simulation stopped with {result.returncode}, see {log}")
    rows = open(table).read().splitlines()
    if not rows or rows[0] != TABLE_HEADER:
        raise CannotRun(f"{table} has no header")
    simulated = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 8 or not all(field.isdigit() for field in (fields[0], fields[3], fields[4], fields[6])) \
                or not (fields[5].isdigit() or fields[5] == "None") or fields[7] not in ("PASS", "FAIL"):
            raise CannotRun(f"{table}:{number}: unparsed line '{row}'")
        simulated[int(fields[0])] = {"in": fields[1], "out": fields[2], "flops": int(fields[3]), "inverters": int(fields[4]),
                                     "lag": None if fields[5] == "None" else int(fields[5]), "result": fields[7]}
    if not simulated:
        raise CannotRun(f"{table} holds no chain")
    return simulated


# COMPARISON
# The file counts one inversion for every flop, which drives its successor
# from QN, and one for every inverter on the way.
def compare(bit, listed, simulated):
    faults = []
    if listed["in"] != simulated["in"] or listed["out"] != simulated["out"]:
        faults.append(f"ports {listed['in']} to {listed['out']}, simulated {simulated['in']} to {simulated['out']}")
    if len(listed["flops"]) != listed["length"]:
        faults.append(f"length {listed['length']} with {len(listed['flops'])} flops listed")
    if listed["length"] != simulated["flops"]:
        faults.append(f"length {listed['length']}, simulated {simulated['flops']}")
    if simulated["lag"] != simulated["flops"] or simulated["result"] != "PASS":
        faults.append(f"the simulation did not shift its {simulated['flops']} flops")
    inversions = simulated["flops"] + simulated["inverters"]
    if listed["inversions"] != inversions:
        faults.append(f"{listed['inversions']} inversions, simulated {inversions}")
    polarity = "inverted" if listed["inversions"] % 2 else "true"
    detail = f"{listed['in']} to {listed['out']}, length {listed['length']}, {listed['inversions']} inversions ({polarity} at scan_out)"
    if faults:
        print(f"FAIL chain {bit}: {detail}: {', '.join(faults)}")
    else:
        print(f"PASS chain {bit}: {detail}, as simulated")
    return not faults


# SETTINGS
# A level's hardened blocks, whose chains its own pass through.
def blackboxes(level):
    path = os.path.join(ROOT, "flow", "settings", f"{level}.mk")
    if not os.path.exists(path):
        raise CannotRun(f"no flow settings at {path}")
    found = re.search(r"^export SYNTH_BLACKBOXES\s*:=(.*)$", open(path).read(), re.M)
    if not found:
        raise CannotRun(f"{path} has no SYNTH_BLACKBOXES")
    blocks = found[1].split()
    if len(blocks) > 1:
        raise CannotRun(f"{level} has {len(blocks)} hardened blocks, and the scan shift simulation takes one")
    return blocks


def check_level(level, handoff, build, work, timeout):
    start = time.time()
    path = os.path.join(handoff, level, f"{level}.scan_chains")
    database = os.path.join(build, level, "final.odb")
    listed = read_chain_file(path)
    if not os.path.exists(database):
        raise CannotRun(f"{database} does not exist")
    partition = None
    for block in blackboxes(level):
        partition = os.path.join(build, block, "final.odb")
        if not os.path.exists(partition):
            raise CannotRun(f"{partition} does not exist")
    work = os.path.join(work, level)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    print(f"{level}: {path} against {database}{f' with {partition}' if partition else ''}")
    simulated = simulate(database, partition, work, timeout)

    failed = False
    if len(listed) != len(simulated):
        print(f"FAIL {level}: {len(listed)} chains listed, {len(simulated)} simulated")
        failed = True
    for bit in sorted(set(listed) | set(simulated)):
        if bit not in simulated:
            print(f"FAIL chain {bit}: listed on line {listed[bit]['line']}, not simulated")
            failed = True
        elif bit not in listed:
            print(f"FAIL chain {bit}: simulated, not listed")
            failed = True
        elif not compare(bit, listed[bit], simulated[bit]):
            failed = True
    print(f"{level}: {'FAIL' if failed else 'PASS'}, {len(listed)} chains listed and {len(simulated)} simulated in {time.time() - start:.0f} s")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Compare each level's hand-off scan chain file with the scan shift simulation of its final database.")
    parser.add_argument("levels", nargs="+", help="etm_partition, etm_top")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build/handoff"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of the levels' build folders")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_chains"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()

    cannot_run = failed = False
    for level in arguments.levels:
        try:
            failed |= not check_level(level, arguments.handoff, arguments.build, os.path.abspath(arguments.work), arguments.timeout)
        except CannotRun as error:
            print(f"FAIL the check can't run: {level}: {error}")
            cannot_run = True
    if cannot_run:
        print("scan chains: FAIL, a level could not be checked")
        sys.exit(2)
    print("scan chains: FAIL" if failed else "scan chains: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
