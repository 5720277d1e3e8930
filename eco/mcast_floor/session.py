import os
import sys

import odb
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


# Every wire and via shape of a net's routing.
def shapes_of(net):
    if net.getWire() is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def via_of(shape):
    return shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
