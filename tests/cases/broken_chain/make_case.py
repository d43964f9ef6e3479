#!/usr/bin/env python3
"""Copy a stitched netlist with one scan flop's SI moved onto its own D net, which cuts its chain."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--skip", type=int, default=10, help="scan flops passed over before the one that is cut")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
instance = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);)", re.S)
cut = None
for number, found in enumerate(instance.finditer(text)):
    body = found.group(3)
    data = re.search(r"\.D\(([^()]+)\)", body)
    scan = re.search(r"\.SI\(([^()]+)\)", body)
    if number < arguments.skip or not data or not scan or "scan_in" in scan.group(1):
        continue
    cut = found
    break
if cut is None:
    sys.exit("make_case: no scan flop to cut")

block = cut.group(1)
changed = re.sub(r"\.SI\([^()]+\)", f".SI({data.group(1)})", block)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:cut.start()] + changed + text[cut.end():])
print(f"make_case: {cut.group(2)} now shifts from its own D net")
