#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import FormatError, component_box, layer_number, layer_range, read_def, read_lef, read_settings
from scan_report import read_chains

PROJECT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.53
SETTING_TOLERANCE = 0.005
PLACED_TOLERANCE = 0.005
# spare and tie cells, placed after global placement, may add this much utilization (Plan, Spare
# cells); the placed figure counts the logic without them
SPARE_BUDGET = 0.02
SPARE = re.compile(r"spare_c\d+_[a-z0-9]+_\d+")
PIN_CHANNEL = 8.0
PIN_CHANNEL_TOLERANCE = 1.0
TOP_CHANNEL = 12.0
CHAIN_LENGTH = 1200
SYNC_FIRST_STAGE = re.compile(r"[./]meta(\\?\[\d+\\?\])?(\$.*)?$")

TARGETS = {
    "hagg_bucket": {"layers": 6, "pin_layer": "M5", "sides": [("*", "south")],
                    "chains": {index: "core_clk" for index in range(4)}},
    "hagg": {"layers": 7, "pin_layer": None, "sides": [("in_*", "west"), ("reg_*", "west"), ("out_*", "south")],
             "chains": {**{index: "core_clk" for index in range(16, 31)}, 31: "cfg_clk"}},
}


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, passed, detail):
        self.rows.append((check, passed, detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def die_box(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    return min(xs), min(ys), max(xs), max(ys)


def die_edges(die):
    """Vertical and horizontal edges of the die outline, which may be notched."""
    vertical = []
    horizontal = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if x1 == x2:
            vertical.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            horizontal.append((y1, min(x1, x2), max(x1, x2)))
        else:
            raise FormatError("the die outline is not rectilinear")
    return vertical, horizontal


def check_utilization(report, layout, masters, settings):
    if "utilization" not in settings:
        report.add("utilization", False, "the floorplan settings give no utilization")
        return
    setting = float(settings["utilization"])
    report.add("utilization setting", abs(setting - UTILIZATION) <= SETTING_TOLERANCE,
               f"{setting:.3f} against {UTILIZATION:.2f} +- {SETTING_TOLERANCE}")
    if not layout["rows"]:
        report.add("utilization", False, "the DEF has no rows")
        return
    core = (min(row["x"] for row in layout["rows"]), min(row["y"] for row in layout["rows"]),
            max(row["x"] + row["count"] * row["step"] for row in layout["rows"]),
            max(row["y"] for row in layout["rows"]))
    height = min(masters[name]["height"] for name in masters if masters[name]["class"].startswith("CORE"))
    core = (core[0], core[1], core[2], core[3] + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    spares = 0
    for component in layout["components"]:
        kind = masters[component["master"]]["class"]
        box = component_box(component, masters)
        if kind.startswith("BLOCK"):
            clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                macro_area += (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            if SPARE.fullmatch(component["name"]):
                spare_area += (box[2] - box[0]) * (box[3] - box[1])
                spares += 1
            else:
                cell_area += (box[2] - box[0]) * (box[3] - box[1])
    figure = cell_area / (core_area - macro_area)
    report.add("utilization placed", abs(figure - UTILIZATION) <= PLACED_TOLERANCE,
               f"{figure:.3f} ({cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 of core "
               f"less macros, spares aside) against {UTILIZATION:.2f} +- {PLACED_TOLERANCE}")
    added = spare_area / (core_area - macro_area)
    report.add("spare utilization", added <= SPARE_BUDGET,
               f"{added:.3f} from {spares} spare and tie cells ({spare_area:.0f} um2), at most {SPARE_BUDGET}")


def check_keepouts(report, layout, masters, settings):
    macros = [component for component in layout["components"]
              if masters[component["master"]]["class"].startswith("BLOCK")]
    halo_setting = settings.get("macro_halo")
    faults = []
    for macro in macros:
        if "halo" in macro:
            left, bottom, right, top = macro["halo"]
        elif halo_setting is not None:
            left = bottom = right = top = float(halo_setting)
        else:
            report.add("keep-outs", False, f"{macro['name']} has no halo, and the settings give none")
            return
        box = component_box(macro, masters)
        keepout = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        for component in layout["components"]:
            if component is macro or not masters[component["master"]]["class"].startswith("CORE"):
                continue
            if overlap(component_box(component, masters), keepout):
                faults.append(f"{component['name']} in the halo of {macro['name']}")
    report.add("keep-outs", not faults,
               f"{len(faults)} overlaps of a cell and a macro halo, such as {faults[0]}" if faults
               else f"no cell inside the halos of {len(macros)} macros")


def check_pins(report, layout, level):
    target = TARGETS[level]
    box = die_box(layout["die"])
    faults = []
    checked = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = [side for pattern, side in target["sides"] if glob_match(pattern, pin["name"].split("[")[0])]
        if not sides:
            continue
        checked += 1
        if not pin["shapes"]:
            faults.append(f"{pin['name']} is not placed")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edge = {"south": y1 <= box[1], "north": y2 >= box[3], "west": x1 <= box[0], "east": x2 >= box[2]}
        if not edge[sides[0]]:
            faults.append(f"{pin['name']} is not on the {sides[0]} edge")
        elif target["pin_layer"] and layer != target["pin_layer"]:
            faults.append(f"{pin['name']} is on {layer}, not {target['pin_layer']}")
    if checked == 0:
        report.add("pin sides", False, "no signal pin matches the rules of this level")
        return
    rules = ", ".join(f"{pattern} {side}" for pattern, side in target["sides"])
    report.add("pin sides", not faults,
               f"{len(faults)} of {checked} pins wrong, such as {faults[0]}" if faults
               else f"{checked} pins as required ({rules}{', ' + target['pin_layer'] if target['pin_layer'] else ''})")


def check_partition_macros(report, layout, masters):
    ways = {}
    for component in layout["components"]:
        found = re.search(r"g_way\\?\[(\d+)\\?\][./](u_key|u_accumulator)[./]", component["name"])
        if found:
            ways.setdefault(int(found.group(1)), {})[found.group(2)] = component
    if not ways:
        report.add("macro orientation", False, "no key or accumulator macro found by name")
        return
    faults = []
    for way, pair in sorted(ways.items()):
        if set(pair) != {"u_key", "u_accumulator"}:
            faults.append(f"way {way} lacks a key or accumulator macro")
            continue
        key, accumulator = pair["u_key"], pair["u_accumulator"]
        if key["orientation"] != "FN" or accumulator["orientation"] != "N":
            faults.append(f"way {way}: key {key['orientation']}, accumulator {accumulator['orientation']} "
                          f"(want FN and N)")
            continue
        key_box = component_box(key, masters)
        accumulator_box = component_box(accumulator, masters)
        gap = accumulator_box[0] - key_box[2]
        if key_box[1] != accumulator_box[1] or abs(gap - PIN_CHANNEL) > PIN_CHANNEL_TOLERANCE:
            faults.append(f"way {way}: pin channel {gap:.2f} um, rows at {key_box[1]:.2f} and "
                          f"{accumulator_box[1]:.2f} um")
    report.add("macro orientation", not faults,
               "; ".join(faults) if faults
               else f"{len(ways)} ways, key MY facing accumulator R0 across "
                    f"{PIN_CHANNEL} +- {PIN_CHANNEL_TOLERANCE} um")


def check_top_macros(report, layout, masters):
    partitions = {}
    for component in layout["components"]:
        found = re.fullmatch(r"u_bucket(\d)", component["name"])
        if found and component["master"] == "hagg_bucket":
            partitions[int(found.group(1))] = component
    if sorted(partitions) != [0, 1, 2, 3]:
        report.add("macro orientation", False, f"partitions found: {sorted(partitions)}, want u_bucket0 to 3")
        return None
    boxes = [component_box(partitions[index], masters) for index in range(4)]
    faults = [f"u_bucket{index} is {partitions[index]['orientation']}" for index in range(4)
              if partitions[index]["orientation"] != "N"]
    if len({box[1] for box in boxes}) != 1:
        faults.append("the partitions are not in one row")
    if any(boxes[index][0] >= boxes[index + 1][0] for index in range(3)):
        faults.append("the partitions are not in index order from west to east")
    report.add("macro orientation", not faults,
               "; ".join(faults) if faults else "u_bucket0 to 3 in R0, in one row from west to east")
    return boxes


def check_channels(report, layout, boxes):
    vertical, horizontal = die_edges(layout["die"])
    gaps = []
    for index in range(3):
        gaps.append((f"u_bucket{index} to u_bucket{index + 1}", boxes[index + 1][0] - boxes[index][2]))
    for index, box in enumerate(boxes):
        above = [y for y, x1, x2 in horizontal if y >= box[3] and x1 < box[2] and box[0] < x2]
        gaps.append((f"u_bucket{index} to the north edge", min(above) - box[3] if above else None))
    west = [x for x, y1, y2 in vertical if x <= boxes[0][0] and y1 < boxes[0][3] and boxes[0][1] < y2]
    east = [x for x, y1, y2 in vertical if x >= boxes[3][2] and y1 < boxes[3][3] and boxes[3][1] < y2]
    gaps.append(("u_bucket0 to the west edge", boxes[0][0] - max(west) if west else None))
    gaps.append(("u_bucket3 to the east edge", min(east) - boxes[3][2] if east else None))
    faults = [f"{name}: {'no edge found' if gap is None else f'{gap:.2f} um'}" for name, gap in gaps
              if gap is None or gap < 0 or gap > TOP_CHANNEL]
    widest = max(gap for _, gap in gaps if gap is not None)
    report.add("channel widths", not faults,
               "; ".join(faults) if faults else f"{len(gaps)} channels, widest {widest:.2f} um (limit {TOP_CHANNEL})")


def check_chains(report, layout, level, chain_report):
    target = TARGETS[level]["chains"]
    try:
        chains = read_chains(chain_report)
    except SystemExit as error:
        report.add("scan chains", False, str(error))
        return
    faults = []
    if sorted(chains) != sorted(target):
        faults.append(f"chains on ports {sorted(chains)}, want {sorted(target)}")
    for index, chain in sorted(chains.items()):
        if index in target and chain["clock"] != target[index]:
            faults.append(f"chain {index} on {chain['clock']}, want {target[index]}")
        if chain["length"] > CHAIN_LENGTH:
            faults.append(f"chain {index} holds {chain['length']} flops")
        if SYNC_FIRST_STAGE.search(chain["last"]):
            faults.append(f"chain {index} ends on a synchronizer's first stage ({chain['last']})")
    scan_flops = sum(1 for component in layout["components"] if component["master"].startswith("SDFH"))
    plain = [component["name"] for component in layout["components"]
             if re.match(r"(DFFHQN|DFFHQ|DFFL|SDFL)", component["master"])]
    stitched = sum(chain["length"] for chain in chains.values())
    if stitched != scan_flops:
        faults.append(f"the chains hold {stitched} flops and the DEF has {scan_flops} scan flops")
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    lengths = sorted({chain["length"] for chain in chains.values()})
    report.add("scan chains", not faults,
               "; ".join(faults) if faults
               else f"{len(chains)} chains, {stitched} flops, lengths {lengths[0]} to {lengths[-1]} "
                    f"(limit {CHAIN_LENGTH}), one clock each")


def check_layers(report, layout, level, settings):
    limit = TARGETS[level]["layers"]
    faults = []
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            faults.append(f"the settings give no {name}")
            continue
        low, high = layer_range(settings[name])
        if low < 1 or high > limit:
            faults.append(f"{name} {settings[name]} leaves M1-M{limit}")
    pin_layer = TARGETS[level]["pin_layer"]
    if pin_layer and settings.get("pin_layer") != pin_layer:
        faults.append(f"pin_layer is {settings.get('pin_layer')}, want {pin_layer}")
    for net, layers in layout["wiring"].items():
        high = max(layer_number(layer) for layer in layers if layer.startswith("M"))
        if high > limit:
            faults.append(f"net {net} is routed on M{high}")
            break
    for net, special in layout["special"].items():
        metals = [layer_number(layer) for layer in special["layers"] if re.fullmatch(r"M\d+", layer)]
        if metals and max(metals) >= 8 and special["use"] not in ("POWER", "GROUND"):
            faults.append(f"special net {net} ({special['use'] or 'no use'}) is on M{max(metals)}")
        if metals and level == "hagg_bucket" and max(metals) > limit:
            faults.append(f"supply {net} reaches M{max(metals)}")
    report.add("routing layers", not faults,
               "; ".join(faults) if faults
               else f"signals and clocks within M1-M{limit}{', M8 and M9 carry power only' if limit == 7 else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--settings", type=Path, help="the level's flow settings (flow/LEVEL/setup.tcl)")
    parser.add_argument("--chains", type=Path, help="the level's chain report")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF files; the kit's and the partition's abstract by default")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        level = layout["design"]
        if level not in TARGETS:
            raise FormatError(f"no targets for design {level}")
        lefs = arguments.lef or [*sorted((PROJECT / "build" / "kit" / "asap7" / "lef").glob("*.lef")),
                                 *sorted((PROJECT / "build" / "hagg_bucket" / "abstract").glob("*.lef"))]
        if not lefs:
            raise FormatError("no LEF file found, run the kit set-up first")
        masters = read_lef(lefs)
        missing = sorted({component["master"] for component in layout["components"]} - set(masters))
        if missing:
            raise FormatError(f"no LEF for {', '.join(missing[:5])}")
        unplaced = [component["name"] for component in layout["components"] if not component["placed"]]
        if unplaced:
            raise FormatError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        settings_path = arguments.settings or PROJECT / "flow" / level / "setup.tcl"
        settings = read_settings(settings_path)
        chain_report = arguments.chains or PROJECT / "build" / level / "reports" / "scan_chains.rpt"

        report = Report()
        if level == "hagg_bucket":
            check_utilization(report, layout, masters, settings)
        check_keepouts(report, layout, masters, settings)
        check_pins(report, layout, level)
        if level == "hagg_bucket":
            check_partition_macros(report, layout, masters)
        else:
            boxes = check_top_macros(report, layout, masters)
            if boxes:
                check_channels(report, layout, boxes)
            else:
                report.add("channel widths", False, "the partitions were not found")
        check_chains(report, layout, level, chain_report)
        check_layers(report, layout, level, settings)
    except (FormatError, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: FAIL, cannot check {arguments.def_file}: {error}")
        return 1

    print(f"check_floorplan: {level}, {arguments.def_file}, settings {settings_path}")
    for check, passed, detail in report.rows:
        print(f"  {'pass' if passed else 'FAIL':4}  {check:20} {detail}")
    failed = report.failed()
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'}, {len(report.rows) - len(failed)} passed, "
          f"{len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
