import os
import sys

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
work = os.path.join(build, "eco")
os.makedirs(work, exist_ok=True)
tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(message):
    print(f"[ERROR] {os.path.basename(sys.argv[0])}: {message}", flush=True)
    sys.exit(1)
