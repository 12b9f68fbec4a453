#!/usr/bin/env python3
"""Writes the design description of a speed grade: its files in FOLDER, clk at PERIOD_NS."""

import json
import sys

source, folder, period = sys.argv[1], sys.argv[2].rstrip("/"), float(sys.argv[3])
design = json.load(open(source))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("design description: no single clock on port clk")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
