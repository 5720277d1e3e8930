import argparse
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CannotRun  # noqa: E402
from check_spares import read_used, signal_pins  # noqa: E402

NAME = re.compile(r"^spare_(.+)_([^_]+)_(\d+)$")


# The clock port behind a clock pin, through the tree's buffers.
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        inputs = [pin for pin in drivers[0].getInst().getITerms() if pin.isInputSignal()] if len(drivers) == 1 else []
        if len(inputs) != 1:
            return ""
        net = inputs[0].getNet()
    return ""


def main():
    parser = argparse.ArgumentParser(description="Write the spare-cell table of a level's final database.")
    parser.add_argument("database")
    parser.add_argument("table", help="CSV to write")
    parser.add_argument("--level", choices=("etm_partition", "etm_top"), required=True)
    parser.add_argument("--used", metavar="FILE", help="CSV of the spares that a fix rewired, marked in a column used")
    arguments = parser.parse_args()

    used = {}
    if arguments.used is not None:
        try:
            used = read_used(arguments.used)
        except CannotRun as error:
            print(f"spare table: {error}")
            return 2

    if not os.path.exists(arguments.database):
        print(f"spare table: {arguments.database} does not exist")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None or block.getName() != arguments.level:
        print(f"spare table: {arguments.database} holds no {arguments.level}")
        return 2
    scale = block.getDbUnitsPerMicron()

    rows = []
    for inst in block.getInsts():
        found = NAME.match(inst.getName())
        if not found:
            continue
        clock = inst.findITerm("CLK")
        leaf = clock.getNet() if clock is not None else None
        box = inst.getBBox()
        rows.append({"instance": inst.getName(), "group": found[1], "cell": inst.getMaster().getName(),
                     "x_um": f"{box.xMin() / scale:.3f}", "y_um": f"{box.yMin() / scale:.3f}",
                     "orientation": inst.getOrient(), "clock": clock_port(clock) if clock is not None else "",
                     "leaf_net": leaf.getName() if leaf is not None else ""})
        if arguments.used is not None:
            connected = [f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}"
                         for iterm in signal_pins(inst) if iterm.getNet() is not None]
            rows[-1]["used"] = (";".join(connected) or "yes") if inst.getName() in used else ""
    if not rows:
        print(f"spare table: no spare_* instance in {arguments.level}")
        return 1
    strays = sorted(set(used) - {row["instance"] for row in rows})
    if strays:
        print(f"spare table: {', '.join(strays)} listed as used but no spare of {arguments.level}")
        return 1

    rows.sort(key=lambda row: (row["group"], row["instance"]))
    with open(arguments.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    groups = {row["group"] for row in rows}
    flops = sum(1 for row in rows if row["clock"])
    marked = f", {len(used)} marked used" if used else ""
    print(f"spare table: {len(rows)} spares in {len(groups)} groups, {flops} flops{marked}, written to {arguments.table}")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # openroad -python turns any sys.exit into exit code 1 with a traceback, even sys.exit(0).
    if code:
        os._exit(code)
