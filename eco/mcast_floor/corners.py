import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from session import build, design, fail, shapes_of, tcl, work  # noqa: E402

# CORNER SPACING AGAINST HELD WIRING
# The scratch session holds every unchanged net as fixed special wiring, and
# the router keeps its minimum spacing to that wiring but not the corner
# spacing of M2 and M3 (0.020 um between convex corners), which it applies
# between routed nets only. So after each round the router's own check runs
# on the spliced database, with every net routed, over the changed nets'
# region. Each marker that names a changed net becomes a routing blockage on
# its layer for the next round's scratch session, where it keeps the changed
# net's corner away from the held one. The blockages live in the scratch
# session only. Sign-off judges the result; this step only steers the router.
round_number = int(os.environ["FIX_ROUND"])
changed = set(open(os.path.join(work, "changed.txt")).read().split())
tcl(f"read_db {build}/eco_route.odb")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

# The check reads guides as routing intent, and the router's check needs a
# grid of gcells; neither is written back.
block.setMaxRoutingLayer(design.getDb().getTech().getRoutingLayerCount())
for net in block.getNets():
    net.clearGuides()
grid = block.getGCellGrid()
if grid is None:
    grid = odb.dbGCellGrid_create(block)
die = block.getDieArea()
step = 5 * scale
grid.resetGrid()
grid.addGridPatternX(die.xMin(), die.dx() // step, step)
grid.addGridPatternY(die.yMin(), die.dy() // step, step)

# The shape that the iterator yields is reused, so its corners are taken at once.
boxes = [(s.xMin(), s.yMin(), s.xMax(), s.yMax()) for name in sorted(changed) for s in shapes_of(block.findNet(name))]
if not boxes:
    fail("the changed nets have no wires")
margin = 2 * scale
region = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
          max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
print(f"corners: region {region}", flush=True)
report = os.path.join(work, f"corners_{round_number}.rpt")
tcl(f"drt::check_drc -box {{{' '.join(map(str, region))}}} -output_file {report} -marker_name fix_corners")
category = block.findMarkerCategory("fix_corners")
count = 0 if category is None else category.getMarkerCount()

# The report, three lines a marker; a line that reads otherwise stops the fix.
patterns = [re.compile(r"violation type: (.+)"),
            re.compile(r"\tsrcs:((?: \S+)*)"),
            re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")]
lines = [line.rstrip("\n") for line in open(report) if line.strip()]
if len(lines) != 3 * count:
    fail(f"{report}: {len(lines)} lines for {count} markers")
found = []
for start in range(0, len(lines), 3):
    fields = []
    for pattern, line in zip(patterns, lines[start:start + 3]):
        match = pattern.fullmatch(line)
        if match is None:
            fail(f"{report}: unread line: {line!r}")
        fields.append(match.groups())
    kind = fields[0][0]
    nets = [source[4:] for source in fields[1][0].split() if source.startswith("net:")]
    box = [round(float(value) * scale) for value in fields[2][:4]]
    found.append((kind, nets, box, fields[2][4]))

ours = [marker for marker in found if changed & set(marker[1])]
print(f"corners: round {round_number}: {count} markers in the region, {len(ours)} on changed nets", flush=True)
for kind, nets, box, layer in ours:
    print(f"corners:   {kind} {layer} {' '.join(nets)} at {box[0] / scale:.3f} {box[1] / scale:.3f}", flush=True)
    if kind != "Corner Spacing":
        fail(f"{kind} on a changed net is not the corner rule that the blockages stand for")

# Blockages of later rounds add to those of earlier ones. Each covers the
# marker grown by a quarter of the corner spacing.
grow = round(0.005 * scale)
with open(os.path.join(work, "blockages.txt"), "a") as out:
    for kind, nets, box, layer in ours:
        out.write(f"{layer} {box[0] - grow} {box[1] - grow} {box[2] + grow} {box[3] + grow}\n")
with open(os.path.join(work, "corners.txt"), "w") as out:
    out.write(f"{len(ours)}\n")
