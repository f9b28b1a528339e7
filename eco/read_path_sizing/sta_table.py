# Before and after table of the timing checks
import re
import sys

folder = sys.argv[1]
rows = {}
for side in ("before", "after"):
    for sdc in ("func_90", "func", "shift_90", "shift"):
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            try:
                text = open(f"{folder}/sta_{side}/{sdc}_{corner}.log").read()
            except OSError:
                continue
            entry = rows.setdefault((sdc, corner), {})
            for check in ("setup", "hold"):
                match = re.search(rf"^sta_check: \S+ \S+ {check} worst (\S+) ns, (\d+) endpoints below 0", text, re.M)
                if match:
                    entry[f"{side}_{check}"] = f"{float(match.group(1)):+.4f} ({match.group(2)})"
            for match in re.finditer(r"^sta_check: \S+ \S+ endpoint (\S+) setup (\S+) ns", text, re.M):
                entry.setdefault("ends", {}).setdefault(match.group(1), {})[side] = match.group(2)
            slew = re.search(r"max_slew (\d+) pins over, (\d+) outside", text)
            cap = re.search(r"max_capacitance (\d+) pins over, (\d+) outside", text)
            fanout = re.search(r"max_fanout (\d+) pins over, (\d+) outside", text)
            if slew and cap and fanout:
                entry[f"{side}_limits"] = f"{slew.group(2)}/{cap.group(2)}/{fanout.group(2)}"
print(f"{'mode':9} {'corner':13} {'setup before':>16} {'setup after':>16} {'hold before':>16} {'hold after':>16} limits b/a")
for (sdc, corner), entry in rows.items():
    print(f"{sdc:9} {corner:13} {entry.get('before_setup', '-'):>16} {entry.get('after_setup', '-'):>16} "
          f"{entry.get('before_hold', '-'):>16} {entry.get('after_hold', '-'):>16} "
          f"{entry.get('before_limits', '-')} {entry.get('after_limits', '-')}")
    for pin, values in entry.get("ends", {}).items():
        print(f"    {pin}: {values.get('before', '-')} -> {values.get('after', '-')}")
