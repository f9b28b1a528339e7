#!/usr/bin/env python3
"""Hand-off parasitics against the extraction of the sign-off command."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

# Both extractions read one layout with one rule set, so their totals must agree closely. A rule set of
# another corner moves the total by several percent.
CAPACITANCE_TOLERANCE = 0.001


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def header(path):
    """The provenance comments at the head of a hand-off SPEF."""
    found = {}
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            match = re.match(r"//\s*([^:]+):\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def totals(path):
    """Number of nets and their total capacitance in pF."""
    nets = 0
    total = 0.0
    scale = None
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if scale is None:
        raise ValueError(f"{path} has no *C_UNIT")
    return nets, total * scale


def signoff_script(path):
    """Rules, cut resistances and extraction commands of one of sign-off's parasitics scripts."""
    text = path.read_text()
    rules = re.search(r'^set ::so::rules "([^"]+)"', text, re.M)
    cuts = re.search(r"^set ::so::cuts \[list (.*)\]$", text, re.M)
    if not rules or not cuts:
        raise ValueError(f"{path} names no rules or cut resistances")
    values = re.findall(r'"([^"]*)"', cuts.group(1))
    commands = [line.strip().replace("$::so::rules", "RULES") for line in text.splitlines()
                if re.match(r"\s*(define_process_corner|extract_parasitics)\b", line)]
    return rules.group(1), dict(zip(values[0::2], map(float, values[1::2]))), commands


def settings(log):
    """The extraction settings that OpenRCX reports in a log."""
    text = log.read_text(errors="replace")
    found = {}
    for key, pattern in (("rules", r"RCX-0435\] Reading extraction model file (\S+)"),
                         ("max_merge_res", r"RCX-0436\].*max_merge_res ([\d.]+)"),
                         ("coupling threshold (fF)", r"RCX-0440\] Coupling threshhold is ([\d.]+) fF")):
        values = re.findall(pattern, text)
        if len(values) != 1:
            raise ValueError(f"{log} reports {len(values)} values of {key}")
        found[key] = values[0]
    return found


def pairs(entries):
    found = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        found[key] = Path(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-run", type=Path, required=True, help="a signoff --out folder with its parasitics")
    parser.add_argument("--database", type=Path, required=True, help="the routed database of the hand-off")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--log", action="append", required=True, metavar="CORNER=FILE", help="the hand-off's extraction log")
    arguments = parser.parse_args()
    spefs = pairs(arguments.spef)
    logs = pairs(arguments.log)
    misses = []

    def miss(message):
        misses.append(message)
        print(f"check_spef: MISS {message}", flush=True)

    # the layout that sign-off extracted
    export = arguments.signoff_run / "layout" / "export.tcl"
    if not export.is_file():
        print(f"check_spef: FAIL {export} is missing; run signoff with --only parasitics first")
        return 1
    layout = re.search(r'^set ::so::odb "([^"]*)"', export.read_text(), re.M)
    if not layout or os.path.realpath(layout.group(1)) != os.path.realpath(arguments.database):
        miss(f"sign-off extracted {layout.group(1) if layout else 'no database'}, not {arguments.database}")
    else:
        print(f"check_spef: sign-off run {arguments.signoff_run} extracted {layout.group(1)}")

    for corner, spef in spefs.items():
        script = arguments.signoff_run / "parasitics" / f"{corner}.tcl"
        theirs = arguments.signoff_run / "parasitics" / f"{corner}.spef"
        missing = [path for path in (spef, script, theirs, logs.get(corner, Path(f"no log for {corner}")),
                                     script.with_suffix(".log")) if not path.is_file()]
        for path in missing:
            miss(f"{corner}: {path} is missing")
        if missing:
            continue

        # what sign-off ran
        try:
            rules, cuts, commands = signoff_script(script)
            their_settings = settings(script.with_suffix(".log"))
            our_settings = settings(logs[corner])
        except ValueError as error:
            miss(f"{corner}: {error}")
            continue
        print(f"check_spef: {corner}: sign-off extracts with {rules}")
        print(f"check_spef: {corner}:   cut resistances (ohm) {' '.join(f'{name} {ohms:g}' for name, ohms in cuts.items())}")
        print(f"check_spef: {corner}:   {'; '.join(commands)}")

        # what the hand-off SPEF says of itself
        notes = header(spef)
        source = re.fullmatch(r"OpenRCX, rules (\S+)", notes.get("Extraction", ""))
        if not source:
            miss(f"{corner}: {spef.name} names no extraction rules in its header")
            continue
        print(f"check_spef: {corner}: {spef.name} came from {source.group(1)}")
        if os.path.realpath(source.group(1)) != os.path.realpath(rules):
            miss(f"{corner}: {spef.name} came from {source.group(1)}, sign-off uses {rules}")
        elif notes.get("Rules sha256") != sha256(rules):
            miss(f"{corner}: the rules have changed since {spef.name} was extracted")
        our_cuts = notes.get("Cut resistances (ohm)", "").split()
        our_cuts = dict(zip(our_cuts[0::2], map(float, our_cuts[1::2])))
        if our_cuts != cuts:
            miss(f"{corner}: cut resistances {our_cuts} in {spef.name}, {cuts} in sign-off")
        our_commands = [command.strip() for command in notes.get("Commands", "").split(";")]
        if our_commands != commands:
            miss(f"{corner}: {spef.name} was extracted by {our_commands}, sign-off runs {commands}")
        for key, value in their_settings.items():
            same = os.path.realpath(our_settings[key]) == os.path.realpath(value) if key == "rules" else our_settings[key] == value
            if not same:
                miss(f"{corner}: {key} {our_settings[key]} in the hand-off log, {value} in sign-off's")
        print(f"check_spef: {corner}:   logs agree on " + ", ".join(f"{key} {value}" for key, value in their_settings.items()
                                                             if key != "rules"))

        # total capacitance against sign-off's own SPEF
        try:
            our_nets, our_total = totals(spef)
            their_nets, their_total = totals(theirs)
        except (ValueError, KeyError, IndexError) as error:
            miss(f"{corner}: cannot read the totals ({error})")
            continue
        difference = (our_total - their_total) / their_total
        print(f"check_spef: {corner}:   {our_nets} nets and {our_total:.3f} pF against sign-off's {their_nets} and "
              f"{their_total:.3f} pF ({difference:+.4%})")
        if our_nets != their_nets or abs(difference) > CAPACITANCE_TOLERANCE:
            miss(f"{corner}: {spef.name} differs from sign-off's extraction by {our_nets - their_nets} nets and "
                 f"{difference:+.3%} of capacitance")

    if misses:
        print(f"check_spef: FAIL {len(misses)} differences from sign-off's extraction")
        return 1
    print(f"check_spef: PASS {len(spefs)} SPEF files extracted with sign-off's rules and settings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
