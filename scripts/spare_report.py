#!/usr/bin/env python3
"""Share, reach and mix of the spare-cell clusters in a placed or routed DEF."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

ROLES = ("inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "aoi22", "oai22",
         "ao22", "xor2", "xnor2", "flop")
SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)")
TAP = re.compile(r"(TAPCELL|ENDCAP)")
FILL = re.compile(r"(FILL|DECAP)")
TIE = re.compile(r"TIE(HI|LO)")
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# libraries

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}") from None
        text = re.sub(r"#[^\n]*", "", text)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if kind is None or not kind.group(1).split() or size is None:
                raise InputError(f"{path}: macro {name} has no CLASS or no SIZE")
            where = f"{path}: macro {name}"
            masters[name] = (kind.group(1).split(), number(size.group(1), where),
                             number(size.group(2), where))
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size is not None:
                where = f"{path}: site {name}"
                sites[name] = (number(size.group(1), where), number(size.group(2), where))
    if not masters:
        raise InputError("no macro in the LEF files")
    return masters, sites


# design

def statements(handle):
    statement, start = [], 0
    for line_number, line in enumerate(handle, 1):
        for token in line.split():
            if not statement:
                start = line_number
            if token.endswith(";") and token != ";":
                statement.append(token[:-1])
                token = ";"
            statement.append(token)
            # END and PROPERTYDEFINITIONS lines carry no semicolon
            if token == ";" or statement == ["PROPERTYDEFINITIONS"] or \
                    (statement[0] == "END" and len(statement) == 2):
                yield start, statement
                statement = []
    if statement:
        yield start, statement


def read_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{where}: unreadable component: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACEMENTS:
            fields = tokens[index + 2:index + 7]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise InputError(f"{where}: unreadable placement of {name}")
            place = (number(fields[1], where), number(fields[2], where), fields[4])
    return name, master, place


def read_row(tokens, where):
    if len(tokens) < 7 or tokens[5] not in ORIENTATIONS:
        raise InputError(f"{where}: unreadable row: {' '.join(tokens)}")
    row = {"name": tokens[1], "site": tokens[2], "x": number(tokens[3], where),
           "y": number(tokens[4], where), "count": 1, "step": 0.0}
    if "DO" in tokens:
        index = tokens.index("DO")
        if index + 3 >= len(tokens) or tokens[index + 2] != "BY":
            raise InputError(f"{where}: unreadable row: {' '.join(tokens)}")
        row["count"] = int(number(tokens[index + 1], where))
        if int(number(tokens[index + 3], where)) != 1:
            raise InputError(f"{where}: row {tokens[1]} is vertical, which is not handled")
        if "STEP" in tokens:
            row["step"] = number(tokens[tokens.index("STEP") + 1], where)
    return row


def read_def(path):
    design = {"name": "?", "units": None, "rows": [], "components": []}
    declared = None
    section = None
    try:
        handle = path.open(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for line_number, tokens in statements(handle):
            where = f"{path}:{line_number}"
            keyword = tokens[0]
            if section is not None:
                if keyword == "END" and tokens[1] == section:
                    section = None
                    if tokens[1] == "COMPONENTS" and design["rows"]:
                        break
                elif section == "COMPONENTS":
                    design["components"].append(read_component(tokens, where))
                continue
            if keyword == "DESIGN" and len(tokens) == 3:
                design["name"] = tokens[1]
            elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = number(tokens[3], where)
            elif keyword == "ROW":
                design["rows"].append(read_row(tokens, where))
            elif keyword == "PROPERTYDEFINITIONS":
                section = keyword
            elif len(tokens) == 3 and tokens[1].isdigit() and keyword.isupper():
                section = keyword
                if keyword == "COMPONENTS":
                    declared = int(tokens[1])
    if section is not None:
        raise InputError(f"{path}: {section} has no END, the file may be cut short")
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(design["components"]):
        raise InputError(f"{path}: COMPONENTS declares {declared} entries, {len(design['components'])} were read")
    return design


# row region

def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def cut(intervals, low, high):
    pieces = []
    for start, end in intervals:
        if end <= low or start >= high:
            pieces.append((start, end))
            continue
        if start < low:
            pieces.append((start, low))
        if end > high:
            pieces.append((high, end))
    return pieces


def row_bands(rows, sites, blocks, units, path):
    if not rows:
        raise InputError(f"{path}: no ROW")
    levels = sorted({row["y"] for row in rows})
    spacing = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=None)
    by_level = {}
    for row in rows:
        site = sites.get(row["site"])
        if site is not None:
            height = round(site[1] * units)
        elif spacing is not None:
            height = spacing
        else:
            raise InputError(f"{path}: the height of site {row['site']} is in no LEF")
        step = row["step"] or (round(site[0] * units) if site else 0)
        if step <= 0:
            raise InputError(f"{path}: row {row['name']} has no step and its site no width")
        intervals = [(row["x"], row["x"] + row["count"] * step)]

        # hard macros and partitions take their outline out of any row below them
        for x0, y0, x1, y1 in blocks:
            if y0 < row["y"] + height and y1 > row["y"]:
                intervals = cut(intervals, x0, x1)
        level = by_level.setdefault(row["y"], [height, [], 0])
        level[0] = max(level[0], height)
        level[1].extend(intervals)
        level[2] += 1

    bands = []
    for y in sorted(by_level):
        height, intervals, count = by_level[y]
        intervals = merge(intervals)
        if not intervals:
            continue
        if bands and bands[-1]["top"] == y and bands[-1]["intervals"] == intervals:
            bands[-1]["top"] = y + height
            bands[-1]["rows"] += count
        else:
            bands.append({"bottom": y, "top": y + height, "intervals": intervals, "rows": count})
    if not bands:
        raise InputError(f"{path}: the macros cover every row")
    return bands


def grid(low, high, step):
    points = [low]
    points.extend(value * step for value in range(math.floor(low / step) + 1, math.ceil(high / step)))
    points.append(high)
    return points


def farthest_sample(bands, centres, step):
    worst, worst_x, worst_y = -1.0, None, None
    for band in bands:
        for y in grid(band["bottom"], band["top"], step):
            offsets = [(cx, (y - cy) ** 2) for cx, cy in centres]
            for low, high in band["intervals"]:
                for x in grid(low, high, step):
                    distance = min((x - cx) ** 2 + dy for cx, dy in offsets)
                    if distance > worst:
                        worst, worst_x, worst_y = distance, x, y
    return math.sqrt(worst), worst_x, worst_y


# verdict

def parse_mix(text):
    mix = {}
    for item in filter(None, text.split(",")):
        role, _, count = item.partition("=")
        if role not in ROLES or not count.isdigit():
            raise argparse.ArgumentTypeError(f"'{item}' is not role=count with a role of {', '.join(ROLES)}")
        mix[role] = int(count)
    return mix


def outline(place, size, units):
    x, y, orientation = place
    width, height = round(size[0] * units), round(size[1] * units)
    if orientation in SIDEWAYS:
        width, height = height, width
    return x, y, x + width, y + height


def report(arguments):
    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    path = arguments.def_file
    print(f"spare_report: {path} (design {design['name']}, {len(design['components'])} components)")

    # sort the cells
    counts = Counter()
    blocks, clusters, odd_names = [], {}, []
    missing = sorted({master for _, master, _ in design["components"] if master not in masters})
    if missing:
        more = f" and {len(missing) - 5} more" if len(missing) > 5 else ""
        raise InputError(f"{path}: no LEF holds {' '.join(missing[:5])}{more}")
    for name, master, place in design["components"]:
        kind, width, height = masters[master]
        plain = name.replace("\\", "")
        spare = SPARE.fullmatch(plain)
        if kind[0] != "CORE":
            if spare is not None:
                raise InputError(f"{path}: spare {name} is a {' '.join(kind)} macro, not a core cell")
            counts["macro"] += 1
            if place is not None:
                blocks.append(outline(place, (width, height), units))
            continue
        if spare is not None:
            role = spare.group(2)
            if role != "tie" and role not in ROLES:
                raise InputError(f"{path}: {name} has the unknown spare role {role}")
            if place is None:
                raise InputError(f"{path}: spare {name} is not placed")
            cluster = clusters.setdefault(int(spare.group(1)), {"cells": [], "roles": Counter()})
            cluster["cells"].append(outline(place, (width, height), units))
            cluster["roles"][role] += 1
            counts["spare tie" if role == "tie" else "spare"] += 1
        elif TIE.match(master) or kind[1:2] in (["TIEHIGH"], ["TIELOW"]):
            counts["tie"] += 1
        elif TAP.match(master) or kind[1:2] == ["WELLTAP"]:
            counts["tap"] += 1
        elif FILL.match(master) or kind[1:2] == ["SPACER"]:
            counts["fill"] += 1
        else:
            counts["logic"] += 1
            if plain.startswith("spare_"):
                odd_names.append(name)

    bands = row_bands(design["rows"], sites, blocks, units, path)
    area = sum((band["top"] - band["bottom"]) * (high - low)
               for band in bands for low, high in band["intervals"]) / units ** 2
    print(f"rows: {len(design['rows'])} in {len(bands)} bands, {area:.1f} um2")
    for band in bands:
        pieces = ", ".join(f"{low / units:.3f}-{high / units:.3f}" for low, high in band["intervals"])
        print(f"  y {band['bottom'] / units:8.3f} to {band['top'] / units:8.3f} um, "
              f"{band['rows']:4} rows, x {pieces}")
    print(f"cells: {counts['logic']} logic, {counts['spare']} spare, {counts['spare tie']} spare tie, "
          f"{counts['tie']} other tie, {counts['tap']} tap, {counts['fill']} fill and decap, "
          f"{counts['macro']} macro")
    if odd_names:
        print(f"note: {len(odd_names)} cells named spare_ do not follow spare_c<N>_<role>_<k> and "
              f"count as logic, such as {odd_names[0]}")
    if counts["logic"] == 0:
        raise InputError(f"{path}: no logic cell")
    if counts["spare"] == 0:
        raise InputError(f"{path}: no spare cell")

    # clusters
    centres = {}
    print("cluster  centre x  centre y   spares  ties")
    for index in sorted(clusters):
        cells = clusters[index]["cells"]
        cx = sum(x0 + x1 for x0, _, x1, _ in cells) / 2 / len(cells)
        cy = sum(y0 + y1 for _, y0, _, y1 in cells) / 2 / len(cells)
        centres[index] = (cx, cy)
        roles = clusters[index]["roles"]
        print(f"  {index:5}  {cx / units:8.3f}  {cy / units:8.3f}  {sum(roles.values()) - roles['tie']:7}"
              f"  {roles['tie']:4}")
    print(f"total: {counts['spare']} spare cells and {counts['spare tie']} ties in {len(clusters)} clusters")
    failures = []

    share = 100.0 * counts["spare"] / counts["logic"]
    print(f"share: {counts['spare']} spare for {counts['logic']} logic cells, {share:.2f} % "
          f"(at least {arguments.min_share:.2f} %)")
    if share < arguments.min_share:
        failures.append(f"share {share:.2f} % under {arguments.min_share:.2f} %")

    step = arguments.step * units
    distance, x, y = farthest_sample(bands, list(centres.values()), step)
    distance /= units
    nearest = min(centres, key=lambda index: math.dist(centres[index], (x, y)))
    print(f"distance: farthest row point ({x / units:.3f}, {y / units:.3f}) um lies {distance:.2f} um "
          f"from cluster {nearest} (at most {arguments.max_distance:.2f} um)")
    if distance > arguments.max_distance:
        failures.append(f"distance {distance:.2f} um over {arguments.max_distance:.2f} um "
                        f"at ({x / units:.3f}, {y / units:.3f})")

    lacking = []
    for index in sorted(clusters):
        roles = clusters[index]["roles"]
        short = [f"{role} {roles[role]} of {count}" for role, count in arguments.mix.items()
                 if roles[role] < count]
        if short:
            lacking.append(f"{index} ({', '.join(short)})")
    if lacking:
        print(f"mix: {len(lacking)} of {len(clusters)} clusters are short: {'; '.join(lacking)}")
        failures.append(f"mix short in clusters {', '.join(item.split()[0] for item in lacking)}")
    else:
        print(f"mix: every cluster holds {','.join(f'{role}={count}' for role, count in arguments.mix.items())}")

    if failures:
        print(f"spare_report: FAIL, {', '.join(failures)}")
        return 1
    print(f"spare_report: PASS, {counts['spare']} spares in {len(clusters)} clusters, share {share:.2f} %, "
          f"farthest {distance:.2f} um, mix complete")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True,
                        help="technology, cell and macro LEFs")
    parser.add_argument("--min-share", type=float, required=True,
                        help="least spare cells, in percent of the logic cells")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a row point to a cluster centre")
    parser.add_argument("--mix", type=parse_mix, required=True,
                        help="least cells of each role in every cluster, as inv=2,buf=1,...")
    parser.add_argument("--step", type=float, default=1.0, help="sample pitch over the rows in um")
    arguments = parser.parse_args()
    if arguments.step <= 0:
        parser.error("--step must be positive")
    try:
        return report(arguments)
    except InputError as error:
        print(f"spare_report: FAIL, cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
