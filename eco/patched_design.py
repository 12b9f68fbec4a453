#!/usr/bin/env python3
"""Writes the design description of the patched sources: the same design, its files in FOLDER."""

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
