# Layout units for the README picture

import collections
import json
import re
import sys

import odb

database, output = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None:
    sys.exit(f"layout_units: cannot read {database}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Group the units in data-flow order by instance prefix. The two FIFO entries stand for its clock
# sides, which are sorted by connectivity below.
GROUPS = [
    ("forward", "fwd_clk side (aligner, FIFO write)", ["u_aligner/", "u_fwd_fifo/ write"]),
    ("region0", "region 0 (FIFO read, decoder)", ["u_fwd_fifo/ read", "u_decoder/"]),
    ("banks", "regions 9..16 (delay buffer banks)", ["u_decoder/u_delay_buffer/g_entry"]),
    ("region1", "region 1 (demux)", ["u_demux/"]),
    ("region2", "region 2 (line buffer 0)", ["u_lb0/"]),
    ("region3", "region 3 (line buffer 1)", ["u_lb1/"]),
    ("region4", "region 4 (line buffer 2)", ["u_lb2/"]),
    ("region5", "region 5 (line buffer 3)", ["u_lb3/"]),
    ("region6", "region 6 (output port)", ["u_output/"]),
    ("region7", "region 7 (commands, slot, GPIO, config)",
     ["u_cmd_queue/", "u_cmd_receiver/", "u_slot/", "u_gpio/", "u_config/"]),
    ("region8", "region 8 (counters)", ["u_counters/"]),
    ("ahb", "AHB slave (hclk)", ["u_ahb/", "u_resp_fifo/"]),
    ("framer", "back-channel framer (bc_clk)", ["u_framer/"]),
]

# The banks exist only from the RTL that splits the delay buffer, so an older layout may lack them.
OPTIONAL = {"u_decoder/u_delay_buffer/g_entry"}

TRUNK_BUFFERS = ("clock_trunk_", "clock_sram_", "clock_banks", "clock_enable")
TRUNK_CELLS = TRUNK_BUFFERS + ("clock_padding_", "u_gate_bank/")
FIFO_WRITE_FLOPS = ("storage_q", "write_binary_q", "write_gray_q", "u_read_gray_sync/")
FIFO_READ_FLOPS = ("read_binary_q", "read_gray_q", "write_gray_late_q", "u_write_gray_sync/")
BUFFER_NAME = re.compile(r"(_\d+_|place\d+|wire\d+|load_slew\d+|max_length\d+|max_cap\d+|rebuffer\d+|split\d+)$")


def microns(box):
    return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]


def centre(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def sram_label(name):
    match = re.match(r"u_lb(\d)/u_sram_(even|odd)/", name)
    return f"lb{match.group(1)} {match.group(2)}" if match else name.rsplit("/", 1)[0]


# sort the cells
prefix_of = {prefix: key for key, _, prefixes in GROUPS for prefix in prefixes}
members = collections.defaultdict(list)
fifo_cells = {}
srams = []
trunk_cells = []
neutral = []
for inst in block.getInsts():
    name = inst.getName()
    kind = inst.getMaster().getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or "decap" in inst.getMaster().getName():
        continue
    if kind == "BLOCK":
        srams.append({"name": sram_label(name), "box": microns(inst.getBBox())})
    elif name.startswith(TRUNK_CELLS):
        trunk_cells.append(inst)
    elif name.startswith("u_decoder/u_delay_buffer/g_entry"):
        members["u_decoder/u_delay_buffer/g_entry"].append(inst)
    elif name.startswith("u_fwd_fifo/"):
        fifo_cells[inst] = name[len("u_fwd_fifo/"):]
    else:
        prefix = next((p for p in prefix_of if name.startswith(p)), None)
        (members[prefix] if prefix else neutral).append(inst)

# Split the forward FIFO by clock domain. Its flops are known by name, and every other cell takes the
# side of the nearest flops that it drives, or the read side when it reaches the decoder first.
side = {}
for inst, local in fifo_cells.items():
    if local.startswith(FIFO_WRITE_FLOPS):
        side[inst] = "write"
    elif local.startswith(FIFO_READ_FLOPS) or not BUFFER_NAME.search(local):
        side[inst] = "read"
for inst in fifo_cells:
    if inst in side:
        continue
    frontier, seen, found = [inst], {inst}, None
    while frontier and found is None:
        reached, following = [], []
        for cell in frontier:
            for term in cell.getITerms():
                net = term.getNet()
                if net is None or not term.isOutputSignal():
                    continue
                for sink in net.getITerms():
                    target = sink.getInst()
                    if target in seen:
                        continue
                    seen.add(target)
                    if target not in fifo_cells:
                        reached.append("read")
                    elif target in side:
                        reached.append(side[target])
                    else:
                        following.append(target)
        frontier = following
        if reached:
            found = "write" if "write" in reached else "read"
    side[inst] = found or "read"
for inst, where in side.items():
    members[f"u_fwd_fifo/ {where}"].append(inst)

# stop on a missing unit
missing = [prefix for prefix in prefix_of if not members[prefix] and prefix not in OPTIONAL]
for prefix in prefix_of:
    print(f"layout_units: {prefix:36s} {len(members[prefix]):6d} cells")
if missing:
    sys.exit(f"layout_units: no cells found for {', '.join(missing)} in {database}")
if not srams:
    sys.exit(f"layout_units: no SRAM macro found in {database}")
if not trunk_cells:
    sys.exit(f"layout_units: no core_clk trunk cell found in {database}")

# collect the trunk nets
trunk_set = set(trunk_cells)
wires, lines = [], []
trunk_nets = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    terms = list(net.getITerms())
    source = next((t for t in terms if t.isOutputSignal()), None)
    driver = source.getInst() if source else None
    on_trunk = any(t.getInst() in trunk_set for t in terms)
    from_buffer = driver is not None and driver.getName().startswith(TRUNK_BUFFERS)
    if not ((rule is not None and rule.getName() == "clock_trunk" and on_trunk) or from_buffer):
        continue
    trunk_nets += 1
    routed = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                layer = piece.shape.getTechLayer()
                if not piece.shape.isVia() and layer is not None and layer.getName() in ("met3", "met4"):
                    routed.append(microns(piece.shape.getBox()))
    if routed:
        wires.extend(routed)
    elif driver is not None:
        lines.extend([*centre(source), *centre(term)] for term in terms if term != source)
print(f"layout_units: core_clk trunk {len(trunk_cells)} cells, {trunk_nets} nets, "
      f"{len(wires)} routed met3/met4 segments, {len(lines)} unrouted connections")

# write the boxes
die = [[point.getX() / micron, point.getY() / micron] for point in block.getDieAreaPolygon().getPoints()]
groups = []
for key, label, prefixes in GROUPS:
    cells = [inst for prefix in prefixes for inst in members[prefix]]
    groups.append({"key": key, "label": label, "boxes": [microns(i.getBBox()) for i in cells]})
with open(output, "w") as stream:
    json.dump({
        "database": database,
        "die": die,
        "groups": groups,
        "neutral": [microns(i.getBBox()) for i in neutral],
        "srams": sorted(srams, key=lambda sram: sram["name"]),
        "trunk": {"cells": [microns(i.getBBox()) for i in trunk_cells], "wires": wires, "lines": lines},
    }, stream)
print(f"layout_units: wrote {output}")
