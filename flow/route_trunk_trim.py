# Routed trunk trim: padding off the late regions (the L outline; run by flow/route_trunk_trim.sh with openroad -python)
#
# The trunk allowances leave each region's routed latest sink within about 0.1 ns of its estimate: in rt-31 region 9
# carried two padding cells more than in rt-29, and its latest sink at 3.511 ns set core_clk insertion (limit 3.5 ns)
# while the median region's lay at 3.392 ns. So each region's latest sink is read on the extracted routes at ss
# (flow/route_trunk_latest.tcl, whose output is TRIM_MEASURE), and a region later than the median region by more than
# LIMIT gives up trunk padding: as many cells of STEP as its lateness, rounded up, highest index first.
#
# A padding cell only loads its trunk net (its output is open), so taking it off needs no new route: the wire
# branches that serve only its input are cut from the trunk net's routed wire, from the pin up to the first point
# that still joins something else, and every other shape of the wire is written back as it was, with its
# non-default rule. The detailed router was tried for this and not kept: on the routed database it read each
# double-spacing clock net's own 0.68 um jogs as 1,857 met3 spacing faults and routed those nets again (trial
# rt-32a), and with their rules lifted it wrote every clock net back at the default width (trial rt-32b, every
# region's sinks 0.01 to 0.02 ns later); it also stopped twice on pins without access point on nets that were not
# touched (DRT-1231).
#
# Inputs from the environment: TRIM_DB (the routed database), TRIM_MEASURE, TRIM_OUT (the database to write).
import math
import os
import re
import sys

import odb

LIMIT = 0.06
STEP = 0.071


def fail(message):
    print(f"route_trunk_trim: FAIL {message}", flush=True)
    sys.exit(1)


def read_measure(path):
    latest, median = {}, None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^route_trunk_trim: region (\S+)\s+latest sink ([0-9.]+) ns$", line)
            if found:
                latest[found.group(1)] = float(found.group(2))
            found = re.match(r"^route_trunk_trim: routed, median region ([0-9.]+) ns", line)
            if found:
                median = float(found.group(1))
    if not latest or median is None:
        fail(f"no routed latency in {path}")
    return latest, median


OPS = odb.dbWireDecoder


def decode(wire):
    """The wire's paths: each a dict of layer, type, rule and items in order."""
    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == OPS.END_DECODE:
            break
        if op == OPS.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "items": []})
        elif op == OPS.RULE:
            if not paths or paths[-1]["items"]:
                fail(f"{wire.getNet().getName()}: a rule inside a path")
            paths[-1]["rule"] = decoder.getRule()
        elif op == OPS.POINT:
            x, y = decoder.getPoint()
            paths[-1]["items"].append(("pt", x, y, None))
        elif op == OPS.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            paths[-1]["items"].append(("pt", x, y, ext))
        elif op == OPS.TECH_VIA:
            paths[-1]["items"].append(("via", decoder.getTechVia()))
        elif op == OPS.RECT:
            # The decoder gives the rectangle's offsets only through output arguments; they are the four data
            # words from the opcode on, relative to the current point.
            index = decoder.getJunctionId()
            paths[-1]["items"].append(("rect",) + tuple(wire.getData(index + k) for k in range(4)))
        else:
            fail(f"{wire.getNet().getName()}: opcode {op} is not handled (only PATH, RULE, POINT, POINT_EXT, "
                 "TECH_VIA and RECT)")
    return paths


def elements(paths):
    """Shapes by path: segments, vias and patches, each with the nodes (x, y, layer) it joins."""
    result = []
    for number, path in enumerate(paths):
        layer = path["layer"]
        point = None
        for position, item in enumerate(path["items"]):
            key = (number, position)
            if item[0] == "pt":
                if point is not None and (item[1], item[2]) != point:
                    result.append({"key": key, "kind": "seg", "layer": layer.getName(), "a": point,
                                   "b": (item[1], item[2])})
                elif point is not None:
                    fail("a path repeats a point")
                point = (item[1], item[2])
            elif item[0] == "via":
                via = item[1]
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                result.append({"key": key, "kind": "via", "name": via.getName(), "point": point,
                               "bottom": bottom.getName(), "top": top.getName()})
                layer = top if layer.getName() == bottom.getName() else bottom
            elif item[0] == "rect":
                result.append({"key": key, "kind": "rect", "layer": layer.getName(), "point": point,
                               "deltas": item[1:]})
    return result


def nodes_of(element):
    if element["kind"] == "seg":
        return [element["a"] + (element["layer"],), element["b"] + (element["layer"],)]
    if element["kind"] == "via":
        return [element["point"] + (element["bottom"],), element["point"] + (element["top"],)]
    return []


def touches(element, node):
    x, y, layer = node
    if element["kind"] == "via":
        return element["point"] == (x, y) and layer in (element["bottom"], element["top"])
    if element["kind"] == "seg" and element["layer"] == layer:
        (x1, y1), (x2, y2) = element["a"], element["b"]
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)
    return False


def prune(net, shapes, boxes):
    """Remove the shapes that serve only the pins inside boxes (the removed cells), from each pin up to the first
    node that joins something else or lies on another pin."""
    live = [element for element in shapes if element["kind"] != "rect"]
    removed = set()
    seeds = []
    for element in live:
        if element["kind"] == "via" and element["bottom"] == "li1":
            x, y = element["point"]
            if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes):
                seeds.append((x, y, "li1"))
    if len(seeds) < len(boxes):
        fail(f"{net.getName()}: {len(seeds)} pin vias found for {len(boxes)} removed cells")
    for seed in seeds:
        node = seed
        while True:
            around = [element for element in live if element["key"] not in removed and touches(element, node)]
            if node != seed and node[2] == "li1":
                break
            if len(around) != 1:
                break
            element = around[0]
            ends = nodes_of(element)
            if node not in ends:
                fail(f"{net.getName()}: the branch meets a segment in its middle at {node}")
            following = ends[1] if ends[0] == node else ends[0]
            if element["kind"] == "seg":
                inner = [other for other in live if other is not element and other["key"] not in removed
                         and any(touches(element, end) and end not in (node, following) for end in nodes_of(other))]
                if inner:
                    fail(f"{net.getName()}: a removed segment carries another shape at {inner[0]['key']}")
            removed.add(element["key"])
            node = following
    # patches go with the last shape at their point
    for element in shapes:
        if element["kind"] != "rect":
            continue
        number, position = element["key"]
        same = [other for other in shapes if other["kind"] != "rect" and other["key"][0] == number]
        before = [other for other in same if other["key"][1] < position]
        anchor = before[-1] if before else (same[0] if same else None)
        if anchor is not None and anchor["key"] in removed:
            removed.add(element["key"])
    return removed


def encode(wire, paths, removed):
    """Write the paths back without the removed items. A path loses its tail only, or all of it."""
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for number, path in enumerate(paths):
        keep = []
        for position, item in enumerate(path["items"]):
            keep.append((number, position) not in removed)
        # the start point belongs to the first shape: a path keeps it when it keeps any shape
        shapes = [flag for position, flag in enumerate(keep) if position > 0]
        if shapes and not any(shapes):
            continue
        if not shapes:
            fail("a path with a single point")
        first_removed = next((position for position, flag in enumerate(keep) if position > 0 and not flag), None)
        if first_removed is not None and any(keep[first_removed:]):
            fail(f"{wire.getNet().getName()}: path {number} loses shapes in its middle")
        items = path["items"] if first_removed is None else path["items"][:first_removed]
        if path["rule"] is not None:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        else:
            encoder.newPath(path["layer"], path["type"])
        for item in items:
            if item[0] == "pt":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                encoder.addTechVia(item[1])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
    encoder.end()


def signature(element):
    if element["kind"] == "seg":
        return ("seg", element["layer"]) + tuple(sorted([element["a"], element["b"]]))
    if element["kind"] == "via":
        return ("via", element["name"], element["point"])
    return ("rect", element["layer"], element["point"], element["deltas"])


def main():
    latest, median = read_measure(os.environ["TRIM_MEASURE"])
    print(f"route_trunk_trim: {len(latest)} regions read, median region {median:.3f} ns")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["TRIM_DB"])
    block = db.getChip().getBlock()
    cells_by_net = {}
    for region in sorted(latest, key=lambda name: (not name.isdigit(), int(name) if name.isdigit() else 0, name)):
        if block.findNet(f"clock_tap_{region}") is None:
            fail(f"region {region} of the measure has no tap net")
        late = latest[region] - median
        if late <= LIMIT:
            continue
        pattern = re.compile(rf"^clock_padding_{re.escape(region)}_(\d+)$")
        cells = sorted(((int(found.group(1)), inst) for inst in block.getInsts()
                        for found in [pattern.match(inst.getName())] if found), key=lambda entry: -entry[0])
        count = min(len(cells), math.ceil(late / STEP))
        for _, cell in cells[:count]:
            pin = cell.findITerm("A")
            net = pin.getNet() if pin else None
            if net is None:
                fail(f"{cell.getName()} has no input net")
            for iterm in cell.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    fail(f"{cell.getName()} drives {iterm.getNet().getName()}: a padding cell loads its trunk only")
            cells_by_net.setdefault(net.getName(), []).append(cell)
        print(f"route_trunk_trim: region {region} {late:.3f} ns late against the median, {count} of {len(cells)} "
              "padding cells taken off")
    if not cells_by_net:
        print(f"route_trunk_trim: no region more than {LIMIT:.2f} ns late")
    for name, cells in sorted(cells_by_net.items()):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            fail(f"{name} has no routed wire")
        paths = decode(wire)
        shapes = elements(paths)
        boxes = [cell.getBBox() for cell in cells]
        removed = prune(net, shapes, boxes)
        before = sorted(signature(element) for element in shapes if element["key"] not in removed)
        for cell in cells:
            print(f"route_trunk_trim: {cell.getName()} ({cell.getMaster().getName()}) taken off {name}")
            cell.setDoNotTouch(False)
            odb.dbInst_destroy(cell)
        encode(wire, paths, removed)
        after = sorted(signature(element) for element in elements(decode(net.getWire())))
        if after != before:
            fail(f"{name}: the wire written back differs from the wire less the cut branches")
        cut = [element for element in shapes if element["key"] in removed]
        length = sum(abs(e["a"][0] - e["b"][0]) + abs(e["a"][1] - e["b"][1]) for e in cut if e["kind"] == "seg")
        print(f"route_trunk_trim: {name}: {len(cut)} of {len(shapes)} wire shapes cut "
              f"({length / block.getDbUnitsPerMicron():.1f} um of wire, "
              f"{sum(1 for e in cut if e['kind'] == 'via')} vias), the rest written back unchanged")
    odb.write_db(db, os.environ["TRIM_OUT"])
    print(f"route_trunk_trim: wrote {os.environ['TRIM_OUT']}")


main()
