#!/usr/bin/env python3
"""Copy a netlist or DEF with two LVT cells in every five turned into their SLVT twins."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

count = 0


def turn(found):
    global count
    count += 1
    return found.group(1) + ("SL" if count % 5 < 2 else "L")


text = re.sub(r"(\w+_ASAP7_75t_)L\b", turn, arguments.source.read_text())
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
print(f"make_case: {count} LVT cells seen, two in five now SLVT")
