# Trunk corrections from a routed layout

import argparse
import re
import statistics
import sys
from pathlib import Path

ESTIMATE = re.compile(r"^clock_trunk: estimate region (\S+) latest sink ([0-9.]+) ns allowance (-?[0-9.]+) ns$")
ROUTED = re.compile(r"^clock_report: trunk latency, (region (\S+) SRAMs|region (\S+)|ungated) \(ns\)\s+[0-9.]+\s+\S+\s+"
                    r"sinks ([0-9.]+) to ([0-9.]+), (\d+) pins")


def fail(message):
    print(f"trunk_corrections: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Measure each trunk region's routed latest sink against the tree "
                                                 "step's estimate and write the outline's trunk corrections.")
    parser.add_argument("--cts-log", required=True, help="the tree step's log (4_1_cts.log)")
    parser.add_argument("--clock-report", required=True, help="scripts/clock_report.tcl at ss on the routed layout")
    parser.add_argument("--run", required=True, help="the run id of the routed layout, for the file's header")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True, help="the corrections file to write (flow/trunk_OUTLINE.tcl)")
    parser.add_argument("--table", required=True, help="the table of estimated against routed sinks")
    parser.add_argument("--keep-none", default="", help="regions that keep no allowance, since the flow now builds "
                        "their leaf trees otherwise than in the measured run (space-separated)")
    arguments = parser.parse_args()

    # estimates of the tree step, without allowance
    estimates = {}
    for path in (arguments.cts_log, arguments.clock_report):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    for line in Path(arguments.cts_log).read_text().splitlines():
        match = ESTIMATE.match(line.strip())
        if match:
            estimates[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not estimates:
        fail(f"no 'clock_trunk: estimate region' line in {arguments.cts_log}")
    print(f"trunk_corrections: {len(estimates)} regions estimated in {arguments.cts_log}")

    # routed latest sinks at ss
    routed = {}
    for line in Path(arguments.clock_report).read_text().splitlines():
        if not line.startswith("clock_report: trunk latency,"):
            continue
        match = ROUTED.match(line.strip())
        if not match:
            fail(f"cannot read '{line.strip()}'")
        region = f"sram{match.group(2)}" if match.group(2) else (match.group(3) or "ungated")
        routed[region] = (float(match.group(4)), float(match.group(5)), int(match.group(6)))
    missing = sorted(set(estimates) - set(routed))
    if missing:
        fail(f"no routed figure for regions {missing} in {arguments.clock_report}")
    print(f"trunk_corrections: {len(routed)} regions routed in {arguments.clock_report}")

    # A region's allowance is the amount by which its routed latest sink comes out later than the median region's,
    # against the tree step's estimate; its estimate and allowance before do not enter, since the trim brings
    # estimate plus allowance to one target.
    shifts = {region: estimates[region][0] - routed[region][1] for region in estimates}
    reference = statistics.median(shifts.values())
    allowances = {region: round(reference - shift, 2) for region, shift in shifts.items()}

    # The SRAM branches keep no allowance. Routed, they come out earlier than the register regions, and that is
    # the read paths' margin: a read launches on the SRAM clock's falling edge and ends at the output register
    # half a cycle later (rt-20 at 90 MHz: +0.071 ns, with the branches 0.13 to 0.19 ns earlier than the median).
    for region in allowances:
        if region.startswith("sram"):
            allowances[region] = 0.0

    # A region whose leaf tree the flow now builds otherwise than in the measured run keeps none either: its
    # measured shift belongs to the old tree.
    rebuilt = arguments.keep_none.split()
    unknown = sorted(set(rebuilt) - set(allowances))
    if unknown:
        fail(f"--keep-none names regions {unknown} that the tree step did not estimate")
    for region in rebuilt:
        allowances[region] = 0.0

    def order(region):
        return (0, int(region)) if region.isdigit() else (1, region)

    rows = [f"{'region':8} {'allowance':>9} {'estimated':>9} {'routed':>8} {'earlier':>8} {'new':>6}"]
    for region in sorted(estimates, key=order):
        estimated, allowance = estimates[region]
        rows.append(f"{region:8} {allowance:9.3f} {estimated:9.3f} {routed[region][1]:8.3f} {shifts[region]:8.3f} "
                    f"{allowances[region]:6.2f}")
    rows.append(f"median shift {reference:.3f} ns; latest routed sink {max(value[1] for value in routed.values()):.3f} ns")
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text("\n".join(rows) + "\n")
    for row in rows:
        print(f"trunk_corrections: {row}")

    kept = " ".join(f"{region} {allowances[region]:.2f}" for region in sorted(estimates, key=order)
                    if allowances[region] != 0.0)
    Path(arguments.out).write_text(
        f"# Trunk corrections of the {arguments.outline} outline\n\n"
        f"# Generated by scripts/trunk_corrections.py (make trunk-corrections OUTLINE={arguments.outline}) from the\n"
        f"# routed layout of run {arguments.run}: each region's allowance (ns) is how much later its latest sink\n"
        f"# routed at ss than the median region's, against the tree step's estimate. The SRAM branches keep none.\n"
        + (f"# Regions {', '.join(rebuilt)} keep none either: the flow builds their leaf trees otherwise than in that run.\n"
           if rebuilt else "")
        + f"# Do not edit by hand.\n"
        f"variable bank_allowance 0.0\n"
        f"variable region_allowances {{{kept}}}\n")
    print(f"trunk_corrections: PASS wrote {arguments.out} ({len(kept.split()) // 2} regions corrected)")


main()
