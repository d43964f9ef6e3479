#!/usr/bin/env python3
"""Share of SLVT cells among the logic instances of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.32
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    """Master of every leaf instance in the file."""
    text = path.read_text(errors="replace")
    if re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M):
        body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not body:
            raise SystemExit(f"vt_share: {path} has no end of COMPONENTS")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    if not masters and not re.search(r"^\s*module\s", text, re.M):
        raise SystemExit(f"vt_share: {path} is neither a DEF nor a Verilog netlist")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", metavar="FILE[:COPIES]",
                        help="netlist or DEF; a partition's file may be counted several times, as FILE:4")
    arguments = parser.parse_args()

    counts = Counter()
    for item in arguments.files:
        name, _, copies = item.partition(":")
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"vt_share: {path} is missing")
        for master in masters_of(path):
            flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            if flavour is None or PHYSICAL.match(master):
                continue
            counts[FLAVOURS[flavour.group(1)]] += int(copies or 1)

    total = sum(counts.values())
    if total == 0:
        raise SystemExit("vt_share: no standard cell found")
    print(f"vt_share: {' + '.join(arguments.files)}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavour]:
            print(f"  {flavour:5} {counts[flavour]:>8}  {counts[flavour] / total:6.1%}")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1%} of {total} logic instances (limit {LIMIT:.0%})")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
