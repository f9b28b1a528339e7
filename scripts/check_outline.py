#!/usr/bin/env python3
"""Abstract supply straps and PHY pins against the L outline's."""

import argparse
import bisect
import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLY_LAYER = "met5"
NOTCH_LAYER = "met1"
TOLERANCE = 1
PHY_PINS = re.compile(
    r"^(phy_rx_data\[\d+\]|fwd_clk|fwd_rst_n|phy_rx_valid|bc_clk|bc_rst_n|phy_tx_valid|phy_tx_data\[\d+\])$")
PHY_GROUPS = ["phy_rx_data", "fwd_clk", "fwd_rst_n", "phy_rx_valid", "bc_clk", "bc_rst_n", "phy_tx_valid",
              "phy_tx_data"]
SHOWN = 10


class Failure(Exception):
    pass


def say(message):
    print(f"check_outline: {message}", flush=True)


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:g}"


def box_text(box):
    return " ".join(um(value) for value in box)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def statements(tokens, start):
    """Tokens from start up to the next ';', and the index after it."""
    end = start
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise Failure(f"statement '{' '.join(tokens[start:start + 4])}' has no ';'")
    return tokens[start:end], end + 1


def read_geometry(tokens, index, owner):
    """Shapes of a PORT or OBS block as (layer, kind, points), up to its END."""
    shapes = []
    layer = None
    while True:
        if index >= len(tokens):
            raise Failure(f"{owner} has no END")
        keyword = tokens[index]
        if keyword == "END":
            return shapes, index + 1
        words, index = statements(tokens, index)
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) % 2 or len(values) < 4 or (keyword == "RECT" and len(values) != 4):
                raise Failure(f"{owner} has an unreadable {keyword}: {' '.join(words)}")
            points = [(nm(values[i]), nm(values[i + 1])) for i in range(0, len(values), 2)]
            if keyword == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.append((layer, keyword, points))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise Failure(f"{owner} holds '{' '.join(words)}', which this check does not read")


def read_lef(path):
    """The single macro of an abstract: size, pins with their use and shapes, obstructions."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
    tokens = text.split()
    macros = []
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "MACRO":
            macro, index = read_macro(tokens, index)
            macros.append(macro)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == keyword):
                index += 1
            index += 2
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            _, index = statements(tokens, index)
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def block_ends(tokens, index, kind, name):
    if index >= len(tokens):
        raise Failure(f"{kind} {name} has no END")
    if tokens[index] != "END":
        return False
    if index + 1 >= len(tokens) or tokens[index + 1] != name:
        raise Failure(f"{kind} {name} ends with 'END {tokens[index + 1:index + 2]}'")
    return True


def read_macro(tokens, index):
    name = tokens[index + 1]
    macro = {"name": name, "size": None, "pins": {}, "obstructions": [], "origin": (0, 0)}
    index += 2
    while True:
        if block_ends(tokens, index, "macro", name):
            break
        keyword = tokens[index]
        if keyword == "PIN":
            pin, index = read_pin(tokens, index)
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            shapes, index = read_geometry(tokens, index + 1, f"OBS of {name}")
            macro["obstructions"].extend(shapes)
        else:
            words, index = statements(tokens, index)
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Failure(f"unreadable SIZE of {name}: {' '.join(words)}")
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
    if macro["size"] is None:
        raise Failure(f"macro {name} has no SIZE")
    if macro["origin"] != (0, 0):
        raise Failure(f"macro {name} has ORIGIN {box_text(macro['origin'])}, and shapes are read as if at 0 0")
    return macro, index + 2


def read_pin(tokens, index):
    name = tokens[index + 1]
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    index += 2
    while True:
        if block_ends(tokens, index, "pin", name):
            return pin, index + 2
        keyword = tokens[index]
        if keyword == "PORT":
            shapes, index = read_geometry(tokens, index + 1, f"pin {name}")
            pin["shapes"].extend(shapes)
        else:
            words, index = statements(tokens, index)
            if keyword == "USE":
                pin["use"] = words[1]


def inside_polygon(points, x, y):
    inside = False
    count = len(points)
    for i in range(count):
        x1, y1 = points[i]
        x2, y2 = points[(i + 1) % count]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def find_notch(macro):
    """The largest free region of the bounding box on the notch layer, as a rectangle at one of its corners."""
    width, height = macro["size"]
    shapes = [shape for shape in macro["obstructions"] if shape[0] == NOTCH_LAYER]
    if not shapes:
        raise Failure(f"no obstruction on {NOTCH_LAYER}, so no notch can be found")

    # cut the box on every edge of the shapes
    xs = {0, width}
    ys = {0, height}
    for _, _, points in shapes:
        xs.update(min(max(x, 0), width) for x, _ in points)
        ys.update(min(max(y, 0), height) for _, y in points)
    xs = sorted(xs)
    ys = sorted(ys)
    columns = len(xs) - 1
    rows = len(ys) - 1
    covered = [[False] * rows for _ in range(columns)]
    for _, kind, points in shapes:
        if kind == "RECT":
            (x1, y1), (x2, y2) = points
            for i in range(bisect.bisect_left(xs, x1), bisect.bisect_left(xs, x2)):
                for j in range(bisect.bisect_left(ys, y1), bisect.bisect_left(ys, y2)):
                    covered[i][j] = True
        else:
            for i in range(columns):
                for j in range(rows):
                    if not covered[i][j] and inside_polygon(points, (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2):
                        covered[i][j] = True

    # group the free cells and take the largest group
    seen = set()
    best = None
    for i in range(columns):
        for j in range(rows):
            if covered[i][j] or (i, j) in seen:
                continue
            group = []
            stack = [(i, j)]
            seen.add((i, j))
            while stack:
                a, b = stack.pop()
                group.append((a, b))
                for c, d in ((a + 1, b), (a - 1, b), (a, b + 1), (a, b - 1)):
                    if 0 <= c < columns and 0 <= d < rows and not covered[c][d] and (c, d) not in seen:
                        seen.add((c, d))
                        stack.append((c, d))
            area = sum((xs[a + 1] - xs[a]) * (ys[b + 1] - ys[b]) for a, b in group)
            if best is None or area > best[0]:
                best = (area, group)
    if best is None:
        raise Failure(f"the {NOTCH_LAYER} obstructions cover the whole {um(width)} x {um(height)} um box, no notch")
    area, group = best
    region = (xs[min(a for a, _ in group)], ys[min(b for _, b in group)],
              xs[max(a for a, _ in group) + 1], ys[max(b for _, b in group) + 1])
    x1, y1, x2, y2 = region
    if area != (x2 - x1) * (y2 - y1):
        raise Failure(f"the largest free region on {NOTCH_LAYER} (within {box_text(region)} um) is not a rectangle")

    # Take the inner corner opposite the box corner that the notch holds.
    if x1 not in (0, width) and x2 not in (0, width) or y1 not in (0, height) and y2 not in (0, height):
        raise Failure(f"the largest free region on {NOTCH_LAYER} ({box_text(region)} um) is not at a corner of the box")
    if x1 == 0 and x2 == width or y1 == 0 and y2 == height:
        raise Failure(f"the free region {box_text(region)} um spans the whole box, not a notch")
    corner = (x1 if x2 == width else x2, y1 if y2 == height else y2)
    return region, corner


def outline_span(size, notch, x, y):
    """The run of the outline along the row at height y that holds x, None if outside."""
    width, height = size
    x1, y1, x2, y2 = notch
    if not 0 <= y <= height or not 0 <= x <= width:
        return None
    if y1 < y < y2:
        if x1 < x < x2:
            return None
        return (0, x1) if x <= x1 else (x2, width)
    return (0, width)


def supply_straps(macro):
    straps = []
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, kind, points in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                continue
            if kind != "RECT":
                raise Failure(f"supply pin {pin['name']} has a {kind} on {layer}, not a strap")
            (x1, y1), (x2, y2) = points
            if x2 - x1 <= y2 - y1:
                raise Failure(f"supply pin {pin['name']} has a vertical shape on {layer} at {box_text((x1, y1, x2, y2))} um")
            straps.append({"net": pin["name"], "rect": [x1, y1, x2, y2]})
    if not straps:
        raise Failure(f"no supply pin shape on {SUPPLY_LAYER}")
    return sorted(straps, key=lambda strap: (strap["rect"][1], strap["net"], strap["rect"][0]))


def phy_pins(macro, corner):
    pins = {}
    cx, cy = corner
    for name, pin in macro["pins"].items():
        if not PHY_PINS.match(name):
            continue
        shapes = []
        for layer, kind, points in pin["shapes"]:
            if kind != "RECT":
                raise Failure(f"PHY pin {name} has a {kind} on {layer}")
            (x1, y1), (x2, y2) = points
            shapes.append({"layer": layer, "offset": [x1 - cx, y1 - cy, x2 - cx, y2 - cy]})
        if not shapes:
            raise Failure(f"PHY pin {name} has no shape")
        pins[name] = sorted(shapes, key=lambda shape: (shape["layer"], shape["offset"]))
    if not pins:
        raise Failure("no PHY pin in the abstract")
    return pins


def close(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def group_counts(names):
    counts = {}
    for name in names:
        counts[name.split("[")[0]] = counts.get(name.split("[")[0], 0) + 1
    return counts


def read_abstract(path):
    say(f"abstract {path}")
    macro = read_lef(path)
    width, height = macro["size"]
    say(f"macro {macro['name']}, size {um(width)} x {um(height)} um, {len(macro['pins'])} pins, "
        f"{len(macro['obstructions'])} obstruction shapes")
    notch, corner = find_notch(macro)
    say(f"notch {box_text(notch)} um on {NOTCH_LAYER}, inner corner at {um(corner[0])}, {um(corner[1])} um")
    straps = supply_straps(macro)
    nets = sorted({strap["net"] for strap in straps})
    say(f"{len(straps)} {SUPPLY_LAYER} supply straps: " +
        ", ".join(f"{sum(strap['net'] == net for strap in straps)} {net}" for net in nets))
    pins = phy_pins(macro, corner)
    layers = {}
    for shapes in pins.values():
        for shape in shapes:
            layers[shape["layer"]] = layers.get(shape["layer"], 0) + 1
    say(f"{len(pins)} PHY pins, shapes on " + ", ".join(f"{layers[layer]} {layer}" for layer in sorted(layers)))
    return macro, notch, corner, straps, pins


def write_reference(lef, out):
    macro, notch, corner, straps, pins = read_abstract(lef)
    missing = [group for group in PHY_GROUPS if group not in group_counts(pins)]
    if missing:
        raise Failure(f"no PHY pin {', '.join(missing)} in {lef}")

    def microns(values):
        return [value / 1000 for value in values]

    reference = {
        "generated": f"python3 scripts/check_outline.py --write-reference {lef} --out {out}, from {lef}; do not edit",
        "source_sha256": sha256(lef),
        "units": "um",
        "macro": macro["name"],
        "size": microns(macro["size"]),
        "notch": microns(notch),
        "notch_corner": microns(corner),
        "straps": [{"net": strap["net"], "layer": SUPPLY_LAYER, "rect": microns(strap["rect"])} for strap in straps],
        "phy_pins": {name: [{"layer": shape["layer"], "offset": microns(shape["offset"])} for shape in shapes]
                     for name, shapes in sorted(pins.items())},
    }
    # write one strap or pin a line
    lines = []
    for key, value in reference.items():
        if isinstance(value, list) and value and isinstance(value[0], dict):
            items = ",\n".join(f"  {json.dumps(item)}" for item in value)
            lines.append(f' {json.dumps(key)}: [\n{items}\n ]')
        elif isinstance(value, dict):
            items = ",\n".join(f"  {json.dumps(name)}: {json.dumps(item)}" for name, item in value.items())
            lines.append(f' {json.dumps(key)}: {{\n{items}\n }}')
        else:
            lines.append(f" {json.dumps(key)}: {json.dumps(value)}")
    Path(out).write_text("{\n" + ",\n".join(lines) + "\n}\n")
    say(f"PASS wrote {out}: notch corner {um(corner[0])}, {um(corner[1])} um, {len(straps)} {SUPPLY_LAYER} straps, "
        f"{len(pins)} PHY pins")


def load_reference(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    try:
        data = json.loads(Path(path).read_text())
        reference = {
            "size": tuple(nm(value) for value in data["size"]),
            "notch": tuple(nm(value) for value in data["notch"]),
            "corner": tuple(nm(value) for value in data["notch_corner"]),
            "straps": [{"net": strap["net"], "rect": [nm(value) for value in strap["rect"]]}
                       for strap in data["straps"]],
            "pins": {name: [{"layer": shape["layer"], "offset": [nm(value) for value in shape["offset"]]}
                            for shape in shapes] for name, shapes in data["phy_pins"].items()},
        }
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} does not read as a reference: {error!r}")
    if not reference["straps"] or not reference["pins"]:
        raise Failure(f"{path} holds no strap or no PHY pin")
    say(f"reference {path}: notch corner {um(reference['corner'][0])}, {um(reference['corner'][1])} um, "
        f"{len(reference['straps'])} straps, {len(reference['pins'])} PHY pins")
    return reference


def report(problems, what):
    for problem in problems[:SHOWN]:
        say(f"  {problem}")
    if len(problems) > SHOWN:
        say(f"  ... and {len(problems) - SHOWN} more {what}")


def check(reference_path, shift, lef):
    reference = load_reference(reference_path)
    macro, notch, corner, straps, pins = read_abstract(lef)
    dy = nm(shift)
    failures = []

    # place the notch on the reference's
    moved = (corner[0], corner[1] + dy)
    notch_size = (notch[2] - notch[0], notch[3] - notch[1])
    reference_notch = reference["notch"]
    reference_size = (reference_notch[2] - reference_notch[0], reference_notch[3] - reference_notch[1])
    if not close(moved, reference["corner"]):
        failures.append(f"the notch corner moved up by {shift:g} um lies at {um(moved[0])}, {um(moved[1])} um, "
                        f"not at the reference's {um(reference['corner'][0])}, {um(reference['corner'][1])} um")
    if not close(notch_size, reference_size):
        failures.append(f"the notch is {um(notch_size[0])} x {um(notch_size[1])} um, "
                        f"the reference's {um(reference_size[0])} x {um(reference_size[1])} um")
    say(f"notch corner moved up by {shift:g} um: {um(moved[0])}, {um(moved[1])} um, "
        f"{'on' if close(moved, reference['corner']) else 'OFF'} the reference's")

    # match every strap with a reference strap of its net on the same line
    problems = []
    shortened = 0
    for strap in straps:
        x1, y1, x2, y2 = strap["rect"]
        y1 += dy
        y2 += dy
        lines = [other for other in reference["straps"] if other["net"] == strap["net"]
                 and abs(other["rect"][1] - y1) <= TOLERANCE and abs(other["rect"][3] - y2) <= TOLERANCE]
        where = f"{strap['net']} strap {box_text(strap['rect'])} um (at y = {um(y1)} to {um(y2)} um moved)"
        if not lines:
            problems.append(f"{where} is on no reference {strap['net']} line")
            continue

        # A strap can be shorter only where the outline is narrower than the reference's at its height.
        span = outline_span(macro["size"], notch, x1, (y1 + y2) / 2 - dy)
        reference_span = outline_span(reference["size"], reference["notch"], x1, (y1 + y2) / 2)
        narrower = span is not None and reference_span is not None and not close(span, reference_span) \
            and span[0] >= reference_span[0] and span[1] <= reference_span[1]
        fits = False
        for other in lines:
            u1, _, u2, _ = other["rect"]
            if close((x1, x2), (u1, u2)):
                fits = True
            elif narrower and x1 >= u1 - TOLERANCE and x2 <= u2 + TOLERANCE:
                fits = True
                shortened += 1
            if fits:
                break
        if not fits:
            extents = ", ".join(f"{um(other['rect'][0])} to {um(other['rect'][2])}" for other in lines)
            spans = [" to ".join(um(value) for value in run) if run else "none" for run in (span, reference_span)]
            problems.append(f"{where} runs x = {um(x1)} to {um(x2)} um, the reference's {extents} um "
                            f"(outline x = {spans[0]} um at that height, the reference's {spans[1]} um)")
    say(f"{len(straps) - len(problems)} of {len(straps)} straps on a reference line of their net"
        f"{f', {shortened} shorter where the outline is narrower' if shortened else ''}")
    report(problems, "straps")
    failures += problems

    # Compare the strap lines inside the moved outline, less the reference's own clearance from the bottom and top
    # edges to its outermost straps. A grid that starts at the same offset from the cut edge leaves the reference's
    # lines in that band empty.
    bottom = min(strap["rect"][1] for strap in reference["straps"])
    top = reference["size"][1] - max(strap["rect"][3] for strap in reference["straps"])
    low = dy + bottom
    high = dy + macro["size"][1] - top
    wanted = sorted({(strap["net"], strap["rect"][1], strap["rect"][3]) for strap in reference["straps"]
                     if strap["rect"][1] >= low - TOLERANCE and strap["rect"][3] <= high + TOLERANCE})
    found = sorted({(strap["net"], strap["rect"][1] + dy, strap["rect"][3] + dy) for strap in straps})

    def among(line, lines):
        return any(line[0] == other[0] and close(line[1:], other[1:]) for other in lines)

    extra = [line for line in found if not among(line, wanted)]
    absent = [line for line in wanted if not among(line, found)]
    say(f"{len(found)} strap lines moved, {len(wanted)} reference lines within y = {um(low)} to {um(high)} um, "
        f"{len(extra)} extra, {len(absent)} missing")
    problems = [f"extra {net} line at y = {um(y1)} to {um(y2)} um (moved)" for net, y1, y2 in extra]
    problems += [f"missing {net} line at y = {um(y1)} to {um(y2)} um (moved)" for net, y1, y2 in absent]
    report(problems, "lines")
    failures += problems

    # compare the PHY pins from the notch corner
    problems = []
    for name in sorted(set(reference["pins"]) - set(pins)):
        problems.append(f"PHY pin {name} of the reference is not in the abstract")
    for name in sorted(set(pins) - set(reference["pins"])):
        problems.append(f"PHY pin {name} of the abstract is not in the reference")
    alike = 0
    for name in sorted(set(pins) & set(reference["pins"])):
        mine = pins[name]
        theirs = reference["pins"][name]
        if len(mine) == len(theirs) and all(a["layer"] == b["layer"] and close(a["offset"], b["offset"])
                                            for a, b in zip(mine, theirs)):
            alike += 1
            continue
        problems.append(f"PHY pin {name}: " + "; ".join(f"{shape['layer']} {box_text(shape['offset'])}" for shape in mine)
                        + " um from the corner, the reference's " +
                        "; ".join(f"{shape['layer']} {box_text(shape['offset'])}" for shape in theirs) + " um")
    say(f"{alike} of {len(reference['pins'])} reference PHY pins alike in layer and offset from the notch corner")
    report(problems, "PHY pins")
    failures += problems

    if failures:
        raise Failure(f"{len(failures)} differences between {lef} moved up by {shift:g} um and {reference_path}")
    say(f"PASS {Path(lef).name} moved up by {shift:g} um: {len(straps)} {SUPPLY_LAYER} straps and {len(found)} lines "
        f"on the reference's, {alike} PHY pins at the reference's offsets")


def main():
    parser = argparse.ArgumentParser(description="Abstract supply straps and PHY pins against the L outline's.")
    parser.add_argument("lef")
    parser.add_argument("--write-reference", action="store_true")
    parser.add_argument("--out")
    parser.add_argument("--reference")
    parser.add_argument("--shift", type=float)
    arguments = parser.parse_args()
    try:
        if arguments.write_reference:
            if not arguments.out:
                raise Failure("--write-reference needs --out")
            write_reference(arguments.lef, arguments.out)
        else:
            if arguments.reference is None or arguments.shift is None:
                raise Failure("a check needs --reference and --shift")
            check(arguments.reference, arguments.shift, arguments.lef)
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
