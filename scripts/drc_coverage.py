#!/usr/bin/env python3
"""Estimate which DRC windows of a die the sign-off draws checked, from the window GDS files they leave."""

import argparse
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import numpy

WINDOW = 10.0
BOUNDARY = (235, 0)
LONG = 30.0
RAN_ON = re.compile(r"ran on (\d+) of the die's (\d+) windows")

# window files hold shapes up to about 0.6 um past their window
HALO = 1.0


class Failure(Exception):
    pass


class Grid:
    def __init__(self, width, height, outline=None):
        self.width = width
        self.height = height
        self.columns = math.ceil(width / WINDOW - 1e-6)
        self.rows = math.ceil(height / WINDOW - 1e-6)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows
        self.outline = outline

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        return (column * self.pitch_x, row * self.pitch_y, (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)

    def holding(self, x, y):
        if not (0 <= x <= self.width and 0 <= y <= self.height):
            return None
        return (min(int(x // self.pitch_x), self.columns - 1), min(int(y // self.pitch_y), self.rows - 1))

    def inside_outline(self, window):
        if self.outline is None:
            return True
        left, bottom, right, top = self.box(window)
        overlap = self.outline & db.Region(db.DBox(left, bottom, right, top).to_itype(0.001))
        return overlap.area() > 0


def read_def_die(path):
    units = None
    points = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.lstrip().startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not units or not points or len(points) < 2:
        raise Failure(f"{path} has no UNITS or DIEAREA line")

    # the outline is kept in nm, as the grid's boxes are
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    scale = 1000 / units
    polygon = db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points])
    outline = db.Region(polygon)
    box = polygon.bbox()
    if box.left != 0 or box.bottom != 0:
        raise Failure(f"{path}: the die does not start at the origin")
    rectangle = polygon.area() == box.area()
    return box.width() / 1000, box.height() / 1000, None if rectangle else outline


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Failure(f"{folder}: cannot read report.json ({error.strerror})")
    except ValueError as error:
        raise Failure(f"{folder}: report.json is not JSON ({error})")

    drc = report.get("checks", {}).get("drc")
    if not drc or drc.get("status") not in ("pass", "fail"):
        raise Failure(f"{folder}: report.json holds no drc result")

    figures = {}
    for name in ("drc_violations", "drc_stock_markers"):
        value = drc.get("figures", {}).get(name, {})
        value = value.get("value") if isinstance(value, dict) else value
        if value is None:
            value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Failure(f"{folder}: report.json has no {name} figure")
        figures[name] = int(value)

    ran_on = None
    for note in drc.get("notes", []):
        match = RAN_ON.search(note)
        if match:
            ran_on = (int(match.group(1)), int(match.group(2)))
    return {
        "top": report.get("top"),
        "verdict": report.get("verdict", "?"),
        "status": drc["status"],
        "seconds": drc.get("seconds"),
        "judged": figures["drc_violations"],
        "stock": figures["drc_stock_markers"],
        "ran_on": ran_on,
    }


def window_files(folder):
    found = []
    for path in (folder / "drc").glob("window*.gds"):
        match = re.fullmatch(r"window(\d+)\.gds", path.name)
        if match:
            found.append((int(match.group(1)), path))
    return [path for _, path in sorted(found)]


def shape_boxes(layout, top, index):
    if layout.cells() == 1:
        for shape in top.shapes(index).each():
            yield shape.bbox()
        return
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        yield shapes.shape().bbox().transformed(shapes.trans())
        shapes.next()


def read_window(path, die):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return {"path": str(path), "error": f"cannot read: {error}"}
    if len(layout.top_cells()) != 1:
        return {"path": str(path), "error": "needs exactly one top cell"}
    top = layout.top_cell()
    dbu = layout.dbu
    limit = LONG / dbu

    boundary = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for box in shape_boxes(layout, top, index):
            if box.empty():
                continue
            if (info.layer, info.datatype) == BOUNDARY:
                if boundary is None or box.area() > boundary.area():
                    boundary = box
            elif box.width() < limit and box.height() < limit:
                boxes.append((box.left, box.bottom, box.right, box.top))

    result = {"path": str(path), "shapes": len(boxes)}
    if boundary is not None:
        result["boundary"] = tuple(round(value * dbu, 4) for value in (boundary.left, boundary.bottom,
                                                                         boundary.right, boundary.top))
    if die is None:
        if boundary is None:
            result["error"] = "has no boundary shape on layer 235/0 and no DEF was given"
            return result
        die = (result["boundary"][2] - result["boundary"][0], result["boundary"][3] - result["boundary"][1])
    if not boxes:
        result["error"] = "holds no shapes of its own, so its centre can't be estimated"
        return result

    left, bottom, right, top_edge = (numpy.array(column) * dbu for column in zip(*boxes))
    extent = (left.min(), bottom.min(), right.max(), top_edge.max())
    result["extent"] = tuple(round(float(value), 3) for value in extent)

    # a window with no cells of its own is handed the cell nearest to it, so a file that holds one
    # cell's shapes and nothing else tells nothing about where its window lies
    if extent[2] - extent[0] < 3.0 and extent[3] - extent[1] < 1.0:
        result["lone"] = True
        return result

    grid = Grid(*die)
    centre_x = (left + right) / 2
    centre_y = (bottom + top_edge) / 2

    # score the windows near the contents
    first_column = max(0, int((extent[0] - HALO) // grid.pitch_x))
    last_column = min(grid.columns - 1, int((extent[2] + HALO) // grid.pitch_x))
    first_row = max(0, int((extent[1] - HALO) // grid.pitch_y))
    last_row = min(grid.rows - 1, int((extent[3] + HALO) // grid.pitch_y))
    scores = []
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            x0, y0, x1, y1 = grid.box((column, row))
            touching = (right >= x0 - HALO) & (left <= x1 + HALO) & (top_edge >= y0 - HALO) & (bottom <= y1 + HALO)
            within = (centre_x >= x0) & (centre_x < x1) & (centre_y >= y0) & (centre_y < y1)
            scores.append((int(touching.sum()), int(within.sum()), (column, row), touching))

    best = max(score[0] for score in scores)
    tied = sorted((score for score in scores if score[0] == best), key=lambda score: (-score[1], score[2]))
    touching = tied[0][3]
    result["window"] = tied[0][2]
    result["others"] = [score[2] for score in tied[1:]]
    result["share"] = best / len(boxes)
    result["centre"] = (round(float(numpy.median(centre_x[touching])), 3),
                        round(float(numpy.median(centre_y[touching])), 3))
    return result


def settle(windows):
    # sign-off draws each window at most once a run, so a file whose contents fit a neighbour
    # equally well moves there when its first choice is already taken
    moved = 0
    changed = True
    while changed:
        changed = False
        taken = {}
        for window in windows:
            taken.setdefault(window["window"], []).append(window)
        for group in taken.values():
            if len(group) < 2:
                continue
            for window in group[1:] + group[:1]:
                free = [other for other in window["others"] if other not in taken]
                if free:
                    window["others"].remove(free[0])
                    window["others"].append(window["window"])
                    window["window"] = free[0]
                    moved += 1
                    changed = True
                    break
            if changed:
                break
    return moved


def read_points(path):
    points = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.replace(",", " ").split()
        try:
            points.append((float(fields[0]), float(fields[1]), " ".join(fields[2:])))
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: expected x y, got '{line.strip()}'")
    if not points:
        raise Failure(f"{path} holds no points")
    return points


def symbol(count):
    if count == 0:
        return "."
    if count < 10:
        return str(count)
    if count < 36:
        return chr(ord("A") + count - 10)
    return "#"


def print_map(grid, covered):
    print(f"\nwindows covered by how many draws (row 0 at the bottom, '.' none, A = 10{', blank outside the die' if grid.outline else ''})")
    print("      " + "".join(str(column // 10) if column % 10 == 0 else " " for column in range(grid.columns)))
    print("      " + "".join(str(column % 10) for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        cells = []
        for column in range(grid.columns):
            window = (column, row)
            cells.append(symbol(covered.get(window, 0)) if grid.inside_outline(window) else " ")
        print(f"  {row:3d} " + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders of one die (OUT of signoff run --out OUT)")
    parser.add_argument("--def", dest="def_file", type=Path, help="the die's DEF; default: the boundary shape of the window GDS")
    parser.add_argument("--points", type=Path, help="file of 'x y [name]' lines in um, for instance the cells of an ECO")
    parser.add_argument("--allow-unplaced", action="store_true",
                        help="list windows that hold one lone cell and leave them out, instead of stopping")
    parser.add_argument("--list", action="store_true", help="print the estimate for every window file")
    parser.add_argument("--no-map", action="store_true")
    parser.add_argument("-j", "--jobs", type=int, default=min(8, os.cpu_count() or 1))
    arguments = parser.parse_args()

    try:
        run(arguments)
    except Failure as failure:
        sys.exit(f"drc_coverage: {failure}")


def run(arguments):
    die = None
    outline = None
    if arguments.def_file:
        width, height, outline = read_def_die(arguments.def_file)
        die = (width, height)
    points = read_points(arguments.points) if arguments.points else None

    # check every folder before the slow part
    draws = []
    for folder in arguments.runs:
        if not folder.is_dir():
            raise Failure(f"{folder} is not a folder")
        if not os.access(folder, os.R_OK | os.X_OK):
            raise Failure(f"{folder} can't be read")
        files = window_files(folder)
        if not files:
            raise Failure(f"{folder} holds no drc/window*.gds files")
        report = read_report(folder)
        if report["ran_on"] and report["ran_on"][0] != len(files):
            raise Failure(f"{folder}: sign-off ran on {report['ran_on'][0]} windows but {len(files)} window files are there")
        draws.append({"folder": folder, "files": files, **report})
    tops = {draw["top"] for draw in draws}
    if len(tops) > 1:
        raise Failure(f"the folders hold different designs: {', '.join(sorted(map(str, tops)))}")

    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for draw in draws:
            draw["windows"] = list(pool.map(read_window, draw["files"], [die] * len(draw["files"])))

    # one die for all files
    errors = [f"{window['path']} {window['error']}" for draw in draws for window in draw["windows"] if "error" in window]
    if errors:
        raise Failure("\n  ".join(["window files that could not be placed:"] + errors))
    boundaries = {window["boundary"] for draw in draws for window in draw["windows"] if "boundary" in window}
    if len(boundaries) > 1:
        raise Failure(f"the window files disagree on the die: {sorted(boundaries)}")
    if die is None:
        if not boundaries:
            raise Failure("no window file has a boundary shape, so the die needs --def")
        left, bottom, right, top = boundaries.pop()
        if left != 0 or bottom != 0:
            raise Failure("the boundary shape does not start at the origin")
        die = (right, top)
    elif boundaries:
        left, bottom, right, top = boundaries.pop()
        if abs(right - die[0]) > 0.001 or abs(top - die[1]) > 0.001:
            raise Failure(f"the DEF die {die[0]} x {die[1]} um differs from the window files' {right} x {top} um")
    grid = Grid(die[0], die[1], outline)
    for draw in draws:
        if draw["ran_on"] and draw["ran_on"][1] != grid.count:
            raise Failure(f"{draw['folder']}: sign-off counts {draw['ran_on'][1]} windows on the die, the grid here {grid.count}")

    lone = [window for draw in draws for window in draw["windows"] if window.get("lone")]
    if lone and not arguments.allow_unplaced:
        lines = [f"{window['path']} holds one cell at {window['extent'][0]:.3f} {window['extent'][1]:.3f} and nothing else"
                 for window in lone]
        raise Failure("\n  ".join(["window files that can't be placed (--allow-unplaced leaves them out):"] + lines))

    print(f"die {draws[0]['top']}: {grid.width:.3f} x {grid.height:.3f} um, {grid.columns} x {grid.rows} = {grid.count} "
          f"windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    if grid.outline is not None:
        inside = sum(grid.inside_outline((column, row)) for column in range(grid.columns) for row in range(grid.rows))
        print(f"the DEF outline is not a rectangle: {inside} windows touch the die itself")

    # per draw
    covered = {}
    print(f"\n{'run folder':<48} {'verdict':<8} {'drc':<5} {'windows':>7} {'distinct':>8} {'unplaced':>8} "
          f"{'judged':>6} {'stock':>8} {'seconds':>8}")
    for draw in draws:
        placed = [window for window in draw["windows"] if not window.get("lone")]
        draw["moved"] = settle(placed)
        distinct = {window["window"] for window in placed}
        for window in distinct:
            covered[window] = covered.get(window, 0) + 1
        seconds = f"{draw['seconds']:.1f}" if isinstance(draw["seconds"], (int, float)) else "?"
        print(f"{str(draw['folder']):<48} {draw['verdict']:<8} {draw['status']:<5} {len(draw['windows']):>7} "
              f"{len(distinct):>8} {len(draw['windows']) - len(placed):>8} {draw['judged']:>6} {draw['stock']:>8} {seconds:>8}")
        draw["distinct"] = distinct

    notes = []
    for draw in draws:
        placed = [window for window in draw["windows"] if not window.get("lone")]
        if draw["moved"]:
            notes.append(f"{draw['folder']}: window files moved to a neighbour that fits as well, "
                         f"their first choice being taken: {draw['moved']}")
        if len(draw["distinct"]) < len(placed):
            notes.append(f"{draw['folder']}: window files on a window already taken in the same draw: "
                         f"{len(placed) - len(draw['distinct'])}")
        weakest = min(placed, key=lambda window: window["share"], default=None)
        if weakest and weakest["share"] < 0.9:
            notes.append(f"{draw['folder']}: the weakest estimate explains {weakest['share']:.0%} of its shapes "
                         f"({Path(weakest['path']).name})")
    for window in lone:
        notes.append(f"{window['path']} holds one cell at {window['extent'][0]:.3f} {window['extent'][1]:.3f} "
                     f"and nothing else; left out")
    for note in notes:
        print(f"note: {note}")

    if arguments.list:
        print("\nwindow file, window (column row), centre of contents (um), share of shapes, other fits")
        for draw in draws:
            for window in draw["windows"]:
                if window.get("lone"):
                    print(f"  {window['path']}  lone cell at {window['extent'][0]:.3f} {window['extent'][1]:.3f}")
                    continue
                others = " ".join(f"{column},{row}" for column, row in window["others"])
                print(f"  {window['path']}  {window['window'][0]},{window['window'][1]}  "
                      f"{window['centre'][0]:.3f} {window['centre'][1]:.3f}  {window['share']:.2f}  {others}")

    # union
    total = len(covered)
    print(f"\ncovered by the {len(draws)} draws: {total} of {grid.count} windows ({100 * total / grid.count:.1f}%)")
    if grid.outline is not None:
        inside = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
                  if grid.inside_outline((column, row))]
        hit = sum(1 for window in inside if window in covered)
        print(f"of the {len(inside)} windows that touch the die: {hit} ({100 * hit / len(inside):.1f}%)")
    missed = [(column, row) for row in range(grid.rows) for column in range(grid.columns)
              if (column, row) not in covered and grid.inside_outline((column, row))]
    if 0 < len(missed) <= 40:
        print("never drawn (column,row): " + " ".join(f"{column},{row}" for column, row in missed))

    if points:
        print("\npoints")
        for x, y, name in points:
            window = grid.holding(x, y)
            label = f"  {x:10.3f} {y:10.3f} {name}".rstrip()
            if window is None:
                print(f"{label}: outside the die")
                continue
            count = covered.get(window, 0)
            state = f"covered by {count} of {len(draws)} draws" if count else "not covered"
            print(f"{label}: window {window[0]},{window[1]} {state}")

    if not arguments.no_map:
        print_map(grid, covered)


if __name__ == "__main__":
    main()
