#!/usr/bin/env python3
"""Write the pin tables of the integration notes from each level's final DEF."""

import argparse
import sys
from collections import Counter
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files

TOLERANCE_UM = 0.001

# Pins of one interface that stand further apart than this along an edge are listed as separate
# stretches, so that the scan ports under each partition show where they are.
GAP_UM = 20.0

INTERFACES = {
    "hagg": [
        ("Tuple input", ["in_*"]),
        ("Partial output", ["out_*"]),
        ("Register port", ["reg_*"]),
        ("Scan", ["scan_*"]),
        ("Clocks", ["core_clk", "cfg_clk"]),
        ("Resets", ["core_rst_n", "cfg_rst_n"]),
    ],
    "hagg_bucket": [
        ("Tuple link", ["lk_*"]),
        ("Partial queue", ["pq_*"]),
        ("Sweep bus", ["sw_*"]),
        ("Status", ["st_*"]),
        ("Scan", ["scan_*"]),
        ("Clock and reset", ["core_clk", "rst_n"]),
    ],
}


def fail(message):
    sys.exit(f"pin_summary: {message}")


def shown_path(path):
    return "/".join(Path(path).parts[-3:])


def edges_of(outline, path):
    corners = list(zip(outline, outline[1:] + outline[:1]))
    counterclockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in corners) > 0
    edges = []
    for (x0, y0), (x1, y1) in corners:
        if y0 == y1:
            facing = "south" if (x1 > x0) == counterclockwise else "north"
            edges.append({"facing": facing, "along": "x", "at": y0, "low": min(x0, x1), "high": max(x0, x1)})
        elif x0 == x1:
            facing = "east" if (y1 > y0) == counterclockwise else "west"
            edges.append({"facing": facing, "along": "y", "at": x0, "low": min(y0, y1), "high": max(y0, y1)})
        else:
            fail(f"{path}: the die outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
    return edges


def edge_name(edge):
    axis = "y" if edge["along"] == "x" else "x"
    return f"{edge['facing']} ({axis} = {edge['at']:.3f})"


def place_on_edge(pin, edges):
    """The edge that a pin touches and the pin's centre along it."""
    for _, x0, y0, x1, y1 in pin["shapes"]:
        for edge in edges:
            if edge["along"] == "x":
                across, start, end = (y0, y1), x0, x1
            else:
                across, start, end = (x0, x1), y0, y1
            touches = min(abs(value - edge["at"]) for value in across) <= TOLERANCE_UM
            if touches and edge["low"] - TOLERANCE_UM <= start and end <= edge["high"] + TOLERANCE_UM:
                return edge, (start + end) / 2
    return None, None


def interface_of(name, interfaces):
    base = name.split("[")[0]
    for label, patterns in interfaces:
        if any(fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return None


def port_list(names):
    """Port names with the bits of each bus folded into ranges, such as scan_in[3:0]."""
    buses = {}
    for name in names:
        base, _, index = name.partition("[")
        buses.setdefault(base, set()).add(int(index.rstrip("]")) if index else None)
    parts = []
    for base in sorted(buses):
        bits = sorted((bit for bit in buses[base] if bit is not None), reverse=True)
        if None in buses[base]:
            parts.append(f"``{base}``")
        runs = []
        for bit in bits:
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for high, low in runs:
            parts.append(f"``{base}[{high}]``" if high == low else f"``{base}[{high}:{low}]``")
    return ", ".join(parts)


def signal_rows(design, path, pins, edges):
    interfaces = INTERFACES[design]
    placed = {label: [] for label, _ in interfaces}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = interface_of(pin["name"], interfaces)
        if label is None:
            fail(f"{path}: pin {pin['name']} belongs to no interface of {design}")
        if not pin["shapes"]:
            fail(f"{path}: pin {pin['name']} has no placed shape")
        edge, position = place_on_edge(pin, edges)
        if edge is None:
            _, x0, y0, x1, y1 = pin["shapes"][0]
            fail(f"{path}: pin {pin['name']} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um lies on no edge of the die")
        layers = {shape[0] for shape in pin["shapes"]}
        placed[label].append((edges.index(edge), position, pin["name"], layers))

    rows = []
    for label, _ in interfaces:
        stretches = []
        for entry in sorted(placed[label]):
            last = stretches[-1][-1] if stretches else None
            if last and last[0] == entry[0] and entry[1] - last[1] <= GAP_UM:
                stretches[-1].append(entry)
            else:
                stretches.append([entry])
        for stretch in stretches:
            layers = sorted(set().union(*(entry[3] for entry in stretch)), key=layout_files.layer_number)
            rows.append([label, port_list(entry[2] for entry in stretch), edge_name(edges[stretch[0][0]]),
                         ", ".join(layers), f"{stretch[0][1]:.3f}", f"{stretch[-1][1]:.3f}", str(len(stretch))])
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}, key=layout_files.layer_number):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            horizontal = Counter((x1 - x0) > (y1 - y0) for _, x0, y0, x1, y1 in shapes).most_common(1)[0][0]
            widths, lengths, centres = Counter(), Counter(), set()
            for _, x0, y0, x1, y1 in shapes:
                if not horizontal:
                    x0, y0, x1, y1 = y0, x0, y1, x1
                lengths[round(x1 - x0, 3)] += 1
                widths[round(y1 - y0, 3)] += 1
                centres.add(round((y0 + y1) / 2, 3))
            centres = sorted(centres)
            steps = Counter(round(high - low, 3) for low, high in zip(centres, centres[1:]))
            pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else ""
            axis = "y" if horizontal else "x"
            if len(lengths) == 1:
                length = f"{next(iter(lengths)):.3f}"
            else:
                length = ", ".join(f"{value:.3f} ({count})" for value, count in sorted(lengths.items(), reverse=True))
            rows.append([f"``{pin['name']}``", layer, str(len(shapes)), "horizontal" if horizontal else "vertical",
                         ", ".join(f"{value:.3f}" for value in sorted(widths)), pitch,
                         f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}", length])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def level_text(path):
    if not Path(path).is_file():
        fail(f"{path}: no such DEF; build the level's final stage first")
    layout = layout_files.read_def(path)
    design = layout["design"]
    if design not in INTERFACES:
        fail(f"{path}: no interface list for design {design}")
    outline = layout["die"]
    edges = edges_of(outline, path)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]

    title = f"``{design}``"
    lines = [title, "~" * len(title), ""]
    vertices = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in outline)
    lines += [f"The die is the polygon {vertices} in um, in a bounding box of "
              f"{max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um.", ""]
    lines += list_table(f"{title} signal pins",
                        ["Interface", "Ports", "Edge", "Layer", "From (um)", "To (um)", "Pins"],
                        signal_rows(design, path, layout["pins"], edges))
    supplies = supply_rows(layout["pins"])
    if not supplies:
        fail(f"{path}: no supply pins")
    lines += list_table(f"{title} supply pins",
                        ["Net", "Layer", "Shapes", "Direction", "Width (um)", "Pitch (um)", "Centres (um)",
                         "Length (um)"],
                        supplies)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    sources = " and ".join(shown_path(path) for path in arguments.defs)
    lines = [f".. generated by scripts/pin_summary.py (make pins) from {sources} of the build; do not edit", "",
             "From and To give the first and last pin centre of each stretch, measured from the die origin: "
             "x along a south or north edge, y along a west or east edge. Supply pin centres are given "
             "across their straps.", ""]
    for path in arguments.defs:
        try:
            lines += level_text(path)
        except layout_files.FormatError as error:
            fail(str(error) if str(path) in str(error) else f"{path}: {error}")
    arguments.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_summary: {arguments.out} written from {sources}")


if __name__ == "__main__":
    main()
