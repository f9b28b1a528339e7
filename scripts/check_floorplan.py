# Floorplan and scan check

import math
import re
import sys
from pathlib import Path

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
EDGE_GAP = 40.0
MACRO_GAP = 60.0
TOP_EDGE_PITCH = 6.9
# offset of the top edge above a 6.9 um line: read pins on top (R0) or write pins on top (MX)
TOP_EDGE_OFFSET = {"R0": 0.8, "MX": 1.74}
TOP_EDGE_TOLERANCE = 0.05
# regional gates, their enable flops, the root mux, the bank's buffers, the delay row and each trunk's first stage
BANK_CELLS = re.compile(r"^(u_gate_bank/(u_gate\d+/|enable_q)|u_clock_reset/u_core_clk_mux/|clock_enable|clock_banks$"
                        r"|clock_trunk_[^_]+_0$)")
BANK_CLEARANCE = 5.5
BANK_REACH = 300.0
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SCAN_CHAINS = 8

PIN_SIDES = [
    (r"^(ahb_|hclk$|hresetn$|core_clk$|core_rst_n$|test_clk$|scan_|gpio_in)", "left"),
    (r"^(phy_rx_|fwd_clk$|fwd_rst_n$)", "notch_horizontal"),
    (r"^(phy_tx_|bc_clk$|bc_rst_n$)", "notch_vertical"),
    (r"^m_axis_", "bottom"),
]

# windows by outline
OUTLINES = {
    "l": {
        "die": [(0, 0), (3100, 0), (3100, 1350), (1550, 1350), (1550, 2655), (0, 2655)],
        "floorplan_utilization": (43.0, 47.0),
        "placed_utilization_max": 52.0,
        "core_clock_y": (1150.0, 1250.0),
    },
    # core_clk may sit as low as about 1,000 um, which keeps its gate bank's lowest row at 946 um or above,
    # clear of the channel-1 upper SRAM (top at 940.1 um) and its row cut.
    "compact": {
        "die": [(0, 0), (3100, 0), (3100, 1078), (1550, 1078), (1550, 2383), (0, 2383)],
        "floorplan_utilization": (50.0, 54.0),
        "placed_utilization_max": 56.0,
        "core_clock_y": (1000.0, 1250.0),
    },
}


def bits(*groups):
    names = []
    for group in groups:
        if isinstance(group, str):
            names.append(group)
        else:
            base, width = group
            names.extend(f"{base}[{i}]" for i in range(width))
    return names


# left edge
TOP_CLEARANCE = 40.0
AHB_PINS = bits(("ahb_haddr", 12), ("ahb_htrans", 2), "ahb_hsel", "ahb_hwrite", ("ahb_hsize", 3), ("ahb_hburst", 3),
                ("ahb_hprot", 4), "ahb_hready", "hclk", "hresetn", ("ahb_hwdata", 32), "ahb_hreadyout", "ahb_hresp",
                ("ahb_hrdata", 32))

# PHY runs from the notch's inner corner: first pin offset, step, and half the snapping track
RX_DATA = bits(("phy_rx_data", 32))
PHY_RUNS = [
    ("rx", RX_DATA[:16] + ["fwd_clk", "fwd_rst_n", "phy_rx_valid"] + RX_DATA[16:], (390.0, -0.6), (9.2, 0.0), 0.23),
    ("back-channel", bits("bc_clk", "bc_rst_n", "phy_tx_valid", ("phy_tx_data", 8)), (-0.6, 70.0), (0.0, 6.8), 0.34),
]

failures = []


def report(item, ok, detail):
    print(f"check_floorplan: {item}: {'PASS' if ok else 'FAIL'} {detail}")
    if not ok:
        failures.append(item)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2.0


def corners(polygon, dbu):
    points = [(p.getX() / dbu, p.getY() / dbu) for p in polygon.getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    # keep only true corners (the core polygon lists every row step)
    kept = []
    for i, point in enumerate(points):
        before, after = points[i - 1], points[(i + 1) % len(points)]
        if not ((before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1])):
            kept.append(point)
    return kept


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def rectangle_to_segment(box, segment):
    (x0, y0), (x1, y1) = segment
    left, bottom, right, top = box
    gap_x = max(0.0, min(x0, x1) - right, left - max(x0, x1))
    gap_y = max(0.0, min(y0, y1) - top, bottom - max(y0, y1))
    return math.hypot(gap_x, gap_y)


def box_of(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def flow_setting(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(\S+)", config, re.M)
    return match.group(1) if match else None


def main():
    outline = sys.argv[3] if len(sys.argv) > 3 else "l"
    if len(sys.argv) < 2 or len(sys.argv) > 4 or outline not in OUTLINES:
        print(f"usage: check_floorplan.py DATABASE [CONFIG [OUTLINE]], OUTLINE one of {', '.join(OUTLINES)}")
        sys.exit(2)
    windows = OUTLINES[outline]
    database = Path(sys.argv[1])
    config_path = Path(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    print(f"check_floorplan: reading {database} against the windows of outline {outline}")
    if not database.exists() or not config_path.exists():
        report("inputs", False, f"missing {database if not database.exists() else config_path}")
        sys.exit(1)
    config = config_path.read_text()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    die = corners(block.getDieAreaPolygon(), dbu)
    core = corners(block.getCoreAreaPolygon(), dbu)
    # compare the die corners in whole nanometres
    expected_die = sorted((round(x * 1000), round(y * 1000)) for x, y in windows["die"])
    die_matches = sorted((round(x * 1000), round(y * 1000)) for x, y in die) == expected_die
    report("outline", len(die) == 6 and len(core) == 6 and die_matches,
           f"die corners {die}{'' if die_matches else ', not those of outline ' + outline}, core corners {core}")
    die_area = polygon_area(die)
    core_area = polygon_area(core)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    print(f"check_floorplan: die {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um, "
          f"L area {die_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2")
    notch = next(((x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)), None)
    report("notch", notch is not None and notch[0] > (min(xs) + max(xs)) / 3, f"inner corner {notch}")

    # utilization of the L: standard cells, taps and macros over the core polygon
    def utilization(chip_block):
        area = 0.0
        for inst in chip_block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "fill" in master.getName() or "decap" in master.getName():
                continue
            area += master.getWidth() * master.getHeight() / dbu / dbu
        return 100.0 * area / core_area

    measured = utilization(block)
    # the floorplan of an ECO's database is that of the flow it came from
    floorplan_db = database.with_name("2_floorplan.odb")
    if not floorplan_db.exists():
        floorplan_db = database.parent.parent / "rtl" / "2_floorplan.odb"
    placed = any(inst.getPlacementStatus() in ("PLACED", "LEGAL") for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and "conb" not in inst.getMaster().getName())
    if floorplan_db.exists() and floorplan_db.resolve() != database.resolve():
        floorplan = odb.dbDatabase.create()
        odb.read_db(floorplan, str(floorplan_db))
        at_floorplan = utilization(floorplan.getChip().getBlock())
    else:
        at_floorplan = measured
    low, high = windows["floorplan_utilization"]
    report("utilization at floorplan", low <= at_floorplan <= high,
           f"{at_floorplan:.1f}% of the L core (target {low:.0f} to {high:.0f}%)")
    if placed:
        ceiling = windows["placed_utilization_max"]
        report("utilization placed", measured <= ceiling,
               f"{measured:.1f}% of the L core (at most {ceiling:.0f}%)")

    # macros: count, keep-outs, top edges, orientation and rows
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report("sram count", len(srams) == 8, f"{len(srams)} instances of {SRAM}")
    boxes = {inst.getName(): box_of(inst.getBBox(), dbu) for inst in srams}
    edges = list(zip(core, core[1:] + core[:1]))
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        centre_inside = all(inside(core, x, y) for x in box[0::2] for y in box[1::2])
        edge = min(rectangle_to_segment(box, segment) for segment in edges)
        report(f"keep-out to core edge {name}", centre_inside and edge >= EDGE_GAP - 1e-6,
               f"{edge:.2f} um (at least {EDGE_GAP:.0f})")
        offset = (box[3] % TOP_EDGE_PITCH)
        wanted = TOP_EDGE_OFFSET.get(inst.getOrient())
        report(f"top edge {name}", wanted is not None and abs(offset - wanted) <= TOP_EDGE_TOLERANCE,
               f"top at {box[3]:.3f} um, {offset:.2f} um above a multiple of {TOP_EDGE_PITCH} "
               f"({wanted} wanted for {inst.getOrient()})")
        report(f"placement status {name}", inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
               f"{inst.getPlacementStatus()}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            if gap < MACRO_GAP - 1e-6:
                report(f"macro spacing {first} {second}", False, f"{gap:.2f} um (at least {MACRO_GAP:.0f})")
    if len(boxes) > 1:
        closest = min(max(max(boxes[b][0] - boxes[a][2], boxes[a][0] - boxes[b][2]),
                          max(boxes[b][1] - boxes[a][3], boxes[a][1] - boxes[b][3]))
                      for i, a in enumerate(names) for b in names[i + 1:])
        report("macro spacing", closest >= MACRO_GAP - 1e-6, f"closest pair {closest:.2f} um apart (at least {MACRO_GAP:.0f})")

    bottoms = sorted({round(box[1], 3) for box in boxes.values()})
    report("sram rows", len(bottoms) == 2, f"row bottoms {bottoms}")
    middle = (min(xs) + max(xs)) / 2
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        upper = box[1] > bottoms[0] + 1.0
        expected = "MX" if upper else "R0"
        report(f"orientation {name}", inst.getOrient() == expected, f"{inst.getOrient()} (row {'upper' if upper else 'lower'}, {expected} expected)")
        match = re.match(r"^[^/]*?([0-3])/", name)
        if match:
            channel = int(match.group(1))
            leg_ok = (channel < 2) == (box[2] < middle)
            row_ok = (channel % 2 == 1) == upper
            report(f"channel place {name}", leg_ok and row_ok,
                   f"channel {channel} in the {'near' if box[2] < middle else 'far'} leg, {'upper' if upper else 'lower'} row")
        else:
            report(f"channel place {name}", False, "no channel number in the instance path")

    # pins by side
    notch_x, notch_y = notch if notch else (None, None)
    wrong, unplaced, layers = [], [], set()
    core_clock_y = None
    centres, left_pins = {}, []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        geometry = pins[0].getBoxes()[0]
        layers.add(geometry.getTechLayer().getName())
        left, bottom, right, top = box_of(geometry, dbu)
        if left <= min(xs) + 1e-3:
            side = "left"
        elif bottom <= min(ys) + 1e-3:
            side = "bottom"
        elif notch and abs(top - notch_y) < 1e-3 and left >= notch_x:
            side = "notch_horizontal"
        elif notch and abs(right - notch_x) < 1e-3 and bottom >= notch_y:
            side = "notch_vertical"
        else:
            side = "other"
        expected = next((want for pattern, want in PIN_SIDES if re.search(pattern, name)), "unlisted")
        if side != expected:
            wrong.append(f"{name} on {side}, {expected} expected")
        centres[name] = ((left + right) / 2, (bottom + top) / 2)
        if side == "left":
            left_pins.append(name)
        if name == "core_clk":
            core_clock_y = (bottom + top) / 2
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    report("pin sides", not wrong, f"{len(wrong)} on the wrong side {wrong[:5]}")
    low, high = windows["core_clock_y"]
    report("core_clk pin", core_clock_y is not None and low <= core_clock_y <= high,
           f"at y = {'none' if core_clock_y is None else f'{core_clock_y:.2f}'} um (window {low:.0f} to {high:.0f})")

    # left edge: clearance under the top, AHB order upward
    die_top = max(ys)
    highest = max(left_pins, key=lambda name: centres[name][1], default=None)
    clearance = die_top - centres[highest][1] if highest else None
    missing_ahb = [name for name in AHB_PINS if name not in centres]
    placed_ahb = [name for name in AHB_PINS if name in centres]
    out_of_order = [f"{below} at {centres[below][1]:.2f} not under {above} at {centres[above][1]:.2f}"
                    for below, above in zip(placed_ahb, placed_ahb[1:]) if centres[below][1] >= centres[above][1]]
    report("left pins", highest is not None and clearance >= TOP_CLEARANCE - 1e-6 and not missing_ahb and not out_of_order,
           f"highest {highest} {clearance if clearance is None else round(clearance, 2)} um under the top "
           f"(at least {TOP_CLEARANCE:.0f}), {len(placed_ahb)} AHB pins, {len(missing_ahb)} missing {missing_ahb[:3]}, "
           f"{len(out_of_order)} out of order {out_of_order[:3]}")

    # PHY pins: offsets from the notch's inner corner
    worst, worst_pin, phy_problems = 0.0, None, []
    for run, names, (start_x, start_y), (step_x, step_y), tolerance in PHY_RUNS:
        for i, name in enumerate(names):
            if name not in centres or notch is None:
                phy_problems.append(f"{name} {'not placed' if notch else 'without a notch'}")
                continue
            offset_x = centres[name][0] - notch_x
            offset_y = centres[name][1] - notch_y
            deviation = max(abs(offset_x - start_x - i * step_x), abs(offset_y - start_y - i * step_y))
            if deviation > tolerance + 1e-6:
                phy_problems.append(f"{run} pin {name} at ({offset_x:.2f}, {offset_y:.2f}) off by {deviation:.3f}")
            if deviation > worst:
                worst, worst_pin = deviation, name
    report("PHY pin offsets", not phy_problems,
           f"worst deviation {worst:.3f} um at {worst_pin} (half a track: 0.23 rx, 0.34 back-channel), "
           f"{len(phy_problems)} outside {phy_problems[:3]}")

    # The gate bank, its buffers and the enable flops' delay row stand clear of the upper SRAM row and its row cut,
    # and near the core_clk pin, so that legalization leaves them where the trunk script put them.
    bank = [inst for inst in block.getInsts() if BANK_CELLS.match(inst.getName()) and inst.isPlaced()]
    sram_top = max((box[3] for box in boxes.values()), default=None)
    trunk_built = any(inst.getName().startswith("clock_trunk_") for inst in bank)
    if placed and not trunk_built:
        print(f"check_floorplan: gate bank: PENDING the tree step has not built the bank yet "
              f"({len(bank)} of its cells placed by the placer)")
    elif bank and sram_top is not None and core_clock_y is not None:
        lowest = min(inst.getBBox().yMin() / dbu for inst in bank)
        farthest = max(abs((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu - core_clock_y) for inst in bank)
        report("gate bank", lowest >= sram_top + BANK_CLEARANCE and farthest <= BANK_REACH,
               f"{len(bank)} cells, lowest at y = {lowest:.2f} um (at least {sram_top + BANK_CLEARANCE:.2f}, the upper "
               f"SRAM top plus {BANK_CLEARANCE}), farthest {farthest:.0f} um from core_clk (at most {BANK_REACH:.0f})")
    elif placed:
        report("gate bank", False, f"{len(bank)} bank cells placed, SRAM top {sram_top}, core_clk at {core_clock_y}")

    # routing layers: settings, pins, and any signal wire
    minimum = flow_setting(config, "MIN_ROUTING_LAYER")
    maximum = flow_setting(config, "MAX_ROUTING_LAYER")
    report("routing layer settings", (minimum, maximum) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
           f"MIN_ROUTING_LAYER {minimum}, MAX_ROUTING_LAYER {maximum}")
    report("pin layers", layers <= set(SIGNAL_LAYERS), f"{sorted(layers)}")
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry() if hasattr(wire, "getGeometry") else []:
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high_wires.append(net.getName())
                break
    report("signal wires", not high_wires, f"{len(high_wires)} signal nets above {SIGNAL_LAYERS[-1]} {high_wires[:5]}")
    supply_pins = {bpin.getBoxes()[0].getTechLayer().getName()
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() if bpin.getBoxes()}
    if any(inst.getMaster().getType() == "CORE_WELLTAP" for inst in block.getInsts()) and "2_1" not in database.name:
        report("supply pins", supply_pins == {"met5"}, f"supply pins on {sorted(supply_pins)}")

    # scan: every flop is a scan flop on scan_en; chains once stitched
    scan_enable = block.findBTerm("scan_en").getNet()
    plain, loose_enable, self_held, scan_flops = [], [], 0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or "clkp" in master.getName() or "dlx" in master.getName():
            continue
        scan_data = inst.findITerm("SCD")
        if scan_data is None:
            plain.append(inst.getName())
            continue
        scan_flops.append(inst)
        enable_net = inst.findITerm("SCE").getNet()
        if enable_net is None or driver(enable_net) != ("port", "scan_en"):
            loose_enable.append(inst.getName())
        if scan_data.getNet() is not None and driver(scan_data.getNet()) == ("inst", inst.getName()):
            self_held += 1
    flops = len(scan_flops) + len(plain)
    report("scan flops", flops > 0 and not plain, f"{len(scan_flops)} of {flops} flops have a scan twin {plain[:5]}")
    report("scan enable", not loose_enable, f"{len(loose_enable)} scan enables not on scan_en {loose_enable[:5]}")
    if self_held == len(scan_flops):
        print(f"check_floorplan: scan chains: PENDING none stitched yet ({self_held} flops hold their own output)")
    else:
        on_chain, broken = {}, []
        for k in range(SCAN_CHAINS):
            port = block.findBTerm(f"scan_out[{k}]")
            source = driver(port.getNet()) if port is not None and port.getNet() is not None else None
            length = 0
            while source is not None and source[0] == "inst":
                cell = block.findInst(source[1])
                if source[1] in on_chain:
                    broken.append(f"chain {k} meets chain {on_chain[source[1]]} at {source[1]}")
                    source = None
                    break
                on_chain[source[1]] = k
                length += 1
                data = cell.findITerm("SCD") or cell.findITerm("D")
                if data is None:
                    # the scan_out gate: follow the input that scan_mode does not drive
                    inputs = [iterm for iterm in cell.getITerms()
                              if iterm.isInputSignal() and iterm.getNet() is not None
                              and driver(iterm.getNet()) != ("port", "scan_mode")]
                    data = inputs[0] if len(inputs) == 1 else None
                    length -= 1
                source = driver(data.getNet()) if data is not None and data.getNet() is not None else None
            if source != ("port", f"scan_in[{k}]"):
                broken.append(f"chain {k} ends at {source} after {length} cells")
        missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
        report("scan chains", not broken and not missing,
               f"{SCAN_CHAINS} chains, {len(on_chain)} cells on them, {len(missing)} scan flops on none {missing[:3]} {broken[:3]}")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


def driver(net):
    """The port or cell that drives a net, looking through buffers and inverters."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        sources = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(sources) != 1:
            return None
        cell = sources[0].getInst()
        name = cell.getMaster().getName()
        inputs = [term for term in cell.getITerms() if term.isInputSignal()]
        if re.search(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)", name) and len(inputs) == 1:
            net = inputs[0].getNet()
            continue
        return ("inst", cell.getName())
    return None


main()
