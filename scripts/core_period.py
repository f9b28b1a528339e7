#!/usr/bin/env python3
"""Core clock period of a speed grade's design file"""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: core_period.py DESIGN_JSON")
try:
    clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"{sys.argv[1]}: {error}")
if len(clocks) != 1:
    sys.exit(f"{sys.argv[1]} has no single core_clk")
print(clocks[0]["period_ns"])
