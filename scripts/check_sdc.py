#!/usr/bin/env python3
"""Hand-off constraints read back onto the hand-off netlist."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SESSION = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {design}
puts "check_sdc: linked [llength [get_cells *]] cells, [llength [get_ports *]] ports"
read_sdc {sdc}
puts "check_sdc: read [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
puts "check_sdc: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "check_sdc: SESSION END"
"""

# Any warning or error of the reader counts, and these say that an object does not exist.
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b).*", re.M)
MISSING = re.compile(r"not found|does not exist|no such|no matching|unknown|cannot find|can't find", re.I)


def check(mode, sdc, arguments):
    print(f"check_sdc: {mode}: {sdc}", flush=True)
    if not sdc.is_file():
        print(f"check_sdc: MISS {mode}: {sdc} is missing")
        return 1
    script = SESSION.format(libraries=" ".join(str(path) for path in arguments.liberty),
                            netlist=arguments.netlist, design=arguments.design, sdc=sdc)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", file.name],
                                    capture_output=True, text=True, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check_sdc: MISS {mode}: the session did not run ({error})")
            return 1
    output = result.stdout + result.stderr
    log = arguments.log_dir / f"check_sdc_{mode}.log" if arguments.log_dir else None
    if log:
        log.write_text(output)
    for line in output.splitlines():
        if line.startswith("check_sdc:") and "SESSION END" not in line:
            print(f"check_sdc: {mode}: {line[len('check_sdc: '):]}")
    messages = [match.group(0).strip() for match in MESSAGE.finditer(output)]
    missing = [message for message in messages if MISSING.search(message)]
    for message in messages[:20]:
        print(f"check_sdc: MISS {mode}: {message}")
    if len(messages) > 20:
        print(f"check_sdc: MISS {mode}: {len(messages) - 20} more messages{f' in {log}' if log else ''}")
    if result.returncode != 0 or "check_sdc: SESSION END" not in output:
        print(f"check_sdc: MISS {mode}: the session stopped (exit {result.returncode}) before the constraints were read")
        return 1 + len(messages)
    print(f"check_sdc: {mode}: {len(messages)} warnings or errors, {len(missing)} of them about objects that do not exist")
    return len(messages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--design", default="valemount_des")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--log-dir", type=Path)
    arguments = parser.parse_args()

    # check the inputs
    failures = 0
    for path in [arguments.netlist, *arguments.liberty]:
        if not path.is_file():
            print(f"check_sdc: MISS {path} is missing")
            failures += 1
    if failures:
        print(f"check_sdc: FAIL {failures} inputs missing")
        return 1
    print(f"check_sdc: netlist {arguments.netlist}")
    for path in arguments.liberty:
        print(f"check_sdc: liberty {path}")

    # read each mode in a session of its own
    for entry in arguments.sdc:
        mode, _, file = entry.partition("=")
        failures += check(mode, Path(file), arguments)

    if failures:
        print(f"check_sdc: FAIL {failures} problems reading the constraints back")
        return 1
    print(f"check_sdc: PASS {len(arguments.sdc)} modes read back onto {arguments.netlist.name} without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
