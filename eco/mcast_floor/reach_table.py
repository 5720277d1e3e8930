import argparse
import os
import sys

MODES = ("func", "shift")
SIDES = ("start", "fix")


def read(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL the check can't run: {path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["pin", "setup_SS_ps", "hold_FF_ps"]:
        raise SystemExit(f"FAIL the check can't run: {path} has no header")
    table = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"FAIL the check can't run: {path}: unparsed line '{line}'")
        table[fields[0]] = tuple(value if value in ("none", "unloaded") else float(value) for value in fields[1:])
    if not table:
        raise SystemExit(f"FAIL the check can't run: {path} lists no pin")
    return table


def main():
    parser = argparse.ArgumentParser(description="Setup and hold on the fix's reach, on 1.1 and on the fix.")
    parser.add_argument("folder", help="the fix's build folder")
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack at FF on the fix")
    arguments = parser.parse_args()

    tables = {(side, mode): read(os.path.join(arguments.folder, "reports", f"reach_{side}_{mode}.txt"))
              for side in SIDES for mode in MODES}
    pins = sorted(tables["start", "func"])
    faults = []
    notes = []
    rows = []
    for mode in MODES:
        for pin in pins:
            start = tables["start", mode].get(pin)
            fix = tables["fix", mode].get(pin)
            if start is None or fix is None:
                faults.append(f"{pin} is missing from the {mode} tables")
                continue
            # A pin that 1.1 does not time in this mode either (the D pins in
            # shift mode), or whose cell the fix leaves without a load, has
            # no slack to keep.
            if fix == start and isinstance(fix[0], str) or fix == ("unloaded", "unloaded"):
                notes.append(f"{pin} ({mode}): {'not timed in this mode on 1.1 either' if fix == start else 'it drives no load after the fix'}")
                continue
            if isinstance(fix[0], str) or isinstance(fix[1], str):
                faults.append(f"{pin} ({mode}) is on no timed path on the fix")
                continue
            if fix[0] < 0:
                faults.append(f"{pin} ({mode}) setup {fix[0]:+.1f} ps at SS")
            if fix[1] < arguments.hold_ps:
                faults.append(f"{pin} ({mode}) hold {fix[1]:+.1f} ps at FF, less than {arguments.hold_ps:+.1f}")
            rows.append((mode, pin, start, fix))

    def text(value):
        return value if isinstance(value, str) else f"{value:+.1f}"

    print(f"{'mode':6} {'pin':64} {'setup SS 1.1':>12} {'setup SS fix':>12} {'hold FF 1.1':>11} {'hold FF fix':>11}")
    for mode, pin, start, fix in rows:
        print(f"{mode:6} {pin:64} {text(start[0]):>12} {text(fix[0]):>12} {text(start[1]):>11} {text(fix[1]):>11}")
    for mode in MODES:
        chosen = [row for row in rows if row[0] == mode]
        if chosen:
            setup = min(chosen, key=lambda row: row[3][0])
            hold = min(chosen, key=lambda row: row[3][1])
            print(f"{mode}: {len(chosen)} pins, worst setup {setup[3][0]:+.1f} ps at SS ({setup[1]}), "
                  f"worst hold {hold[3][1]:+.1f} ps at FF ({hold[1]})")
    print(f"{len(notes)} pins without slack to keep:")
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL reach: {fault}")
    print(f"reach: {'FAIL' if faults else 'PASS'} ({len(pins)} pins, both modes, hold at least {arguments.hold_ps:+.1f} ps at FF)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
