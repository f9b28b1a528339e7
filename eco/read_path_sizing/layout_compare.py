# Compare two layout fingerprints
import fnmatch
import json
import sys

before = json.load(open(sys.argv[1]))
after = json.load(open(sys.argv[2]))

def clock_like(name, entry):
    return entry["type"] == "CLOCK" or fnmatch.fnmatch(name, "clock_*") or fnmatch.fnmatch(name, "clknet_*")

fillers = ("CORE_SPACER",)
gone = sorted(set(before["instances"]) - set(after["instances"]))
new = sorted(set(after["instances"]) - set(before["instances"]))
gone_cells = [name for name in gone if before["instances"][name][5] not in fillers]
new_cells = [name for name in new if after["instances"][name][5] not in fillers]
print(f"layout_compare: fillers {sum(1 for n in gone if n not in gone_cells)} removed, "
      f"{sum(1 for n in new if n not in new_cells)} added")
print(f"layout_compare: other instances removed {gone_cells}, added {new_cells}")
for name in sorted(set(before["instances"]) & set(after["instances"])):
    old, now = before["instances"][name], after["instances"][name]
    if old[:4] != now[:4]:
        print(f"layout_compare: instance {name} {old[0]} at ({old[1]}, {old[2]}) {old[3]} -> "
              f"{now[0]} at ({now[1]}, {now[2]}) {now[3]}")

clock_nets = [name for name, entry in before["nets"].items() if clock_like(name, entry)]
print(f"layout_compare: {len(clock_nets)} clock and trunk nets, "
      f"{sum(1 for n, e in before['nets'].items() if e['dont_touch'])} do-not-touch nets before")
changed_clock = []
changed_other = []
for name, old in before["nets"].items():
    now = after["nets"].get(name)
    if now is None:
        (changed_clock if name in clock_nets else changed_other).append((name, "missing"))
        continue
    reasons = [key for key in ("geometry", "encoding", "guides", "pins", "type", "dont_touch") if old[key] != now[key]]
    if reasons:
        entry = (name, ",".join(reasons), old["shapes"], now["shapes"])
        (changed_clock if clock_like(name, old) or old["dont_touch"] else changed_other).append(entry)
added_nets = sorted(set(after["nets"]) - set(before["nets"]))
print(f"layout_compare: clock, trunk or held nets changed: {len(changed_clock)}")
for entry in changed_clock:
    print(f"layout_compare:   {entry}")
print(f"layout_compare: other nets changed: {len(changed_other)}")
for entry in changed_other:
    print(f"layout_compare:   {entry}")
print(f"layout_compare: nets added {added_nets}")
sys.exit(1 if changed_clock else 0)
