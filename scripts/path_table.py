#!/usr/bin/env python3
# Worst paths table
import json
import sys


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"path_table: FAIL no JSON in {path}")
    # warnings that the timer prints while reporting come ahead of the JSON
    return json.loads(text[start:])["checks"]


def describe(check):
    source = check.get("source_path", [])
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    if not source:
        sys.exit(f"path_table: FAIL a path to {check.get('endpoint')} has no points")
    launch_latency = launch[-1]["arrival"] if launch else 0.0
    capture_latency = capture[-1]["arrival"] if capture else 0.0
    data = source[-1]["arrival"] - source[0]["arrival"]

    # split the data path into repeaters, logic cells and wires
    repeaters, logic, wire, stages = 0.0, 0.0, 0.0, 0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance") and after.get("instance") == before.get("instance"):
            kind = after.get("cell", "").replace("sky130_fd_sc_hd__", "")
            if kind.startswith(("buf_", "clkbuf_", "dlygate", "clkdlybuf")):
                repeaters += step
                stages += 1
            else:
                logic += step
        else:
            wire += step
    skew = capture_latency - launch_latency
    parts = {f"{stages} repeaters": repeaters, "logic": logic, "wires": wire}
    if check.get("source_clock_edge") == check.get("target_clock_edge"):
        parts["clock skew"] = abs(skew)
    name = max(parts, key=parts.get)
    dominant = f"{name} {parts[name] * 1e9:.2f} ns"
    if "sram" in source[0].get("cell", ""):
        dominant = f"SRAM read from the {check.get('source_clock_edge')}ing edge (typical-only view), " + dominant
    return {
        "slack": check["slack"] * 1e9,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "group": check.get("path_group", ""),
        "data": data * 1e9,
        "skew": skew * 1e9,
        "dominant": dominant,
    }


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: path_table.py COUNT FILE...")
    count = int(sys.argv[1])
    for path in sys.argv[2:]:
        rows = sorted((describe(check) for check in load(path)), key=lambda row: row["slack"])[:count]
        if not rows:
            sys.exit(f"path_table: FAIL {path} holds no path")
        print(f"path_table: {path}")
        print(f"{'slack':>8} {'data':>7} {'skew':>7}  {'group':<12} start -> end  [dominant]")
        for row in rows:
            print(f"{row['slack']:8.3f} {row['data']:7.3f} {row['skew']:7.3f}  {row['group']:<12} "
                  f"{row['start']} -> {row['end']}  [{row['dominant']}]")
        print()


main()
