# Unit placement table

import sys

import odb

UNITS = [
    ("rx aligner", "u_aligner/"),
    ("forward FIFO", "u_fwd_fifo/"),
    ("RS decoder", "u_decoder/"),
    ("packet demux", "u_demux/"),
    ("output port", "u_output/"),
]
SKIPPED = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

if len(sys.argv) != 2:
    sys.exit("usage: unit_table.py DATABASE")
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit(f"unit_table: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# find the notch: the die vertex that lies on neither side of the bounding box
die = block.getDieArea()
points = [(point.getX() / micron, point.getY() / micron) for point in block.getDieAreaPolygon().getPoints()]
notch = [(x, y) for x, y in points if die.xMin() / micron < x < die.xMax() / micron and die.yMin() / micron < y < die.yMax() / micron]
if len(notch) != 1:
    sys.exit(f"unit_table: no single notch corner in the die polygon {points}")
notch_x, notch_y = notch[0]

# the top of the upper SRAM row bounds the band under the notch
sram_top = max(inst.getBBox().yMax() / micron for inst in block.getInsts() if inst.getMaster().isBlock())
print(f"unit_table: {sys.argv[1]}, notch corner ({notch_x:.1f}, {notch_y:.1f}), band y = {sram_top:.2f} to {notch_y:.2f} um")

# area-weighted centroid, bounding box and the shares in the upper leg and the band, for each unit
print(f"{'unit':14} {'cells':>6} {'centroid (um)':>16} {'bounding box (um)':>34} {'upper leg':>9} {'band':>5}")
for label, prefix in UNITS:
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.getName().startswith(prefix) or master.getType() in SKIPPED or "fill" in master.getName():
            continue
        box = inst.getBBox()
        area = master.getWidth() * master.getHeight() / micron / micron
        cells.append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron, area))
    if not cells:
        sys.exit(f"unit_table: no cell of {prefix}")
    total = sum(area for _, _, area in cells)
    x = sum(cx * area for cx, _, area in cells) / total
    y = sum(cy * area for _, cy, area in cells) / total
    upper = sum(1 for _, cy, _ in cells if cy > notch_y) / len(cells)
    band = sum(1 for cx, cy, _ in cells if cx > notch_x and sram_top < cy < notch_y) / len(cells)
    box = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[0] for c in cells), max(c[1] for c in cells))
    print(f"{label:14} {len(cells):6d} {f'({x:,.0f}, {y:,.0f})':>16} "
          f"{f'({box[0]:,.0f}, {box[1]:,.0f}) to ({box[2]:,.0f}, {box[3]:,.0f})':>34} {upper:9.0%} {band:5.0%}")

# logic cells in the band
band_cells = sum(1 for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getMaster().getType() not in SKIPPED
                 and "fill" not in inst.getMaster().getName() and "tap" not in inst.getMaster().getName()
                 and inst.getBBox().xMin() / micron > notch_x and sram_top < inst.getBBox().yMin() / micron < notch_y)
print(f"unit_table: {band_cells} logic cells in the band")
