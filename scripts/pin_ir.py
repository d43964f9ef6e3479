#!/usr/bin/env python3
"""Static drop of the top's grid at every supply pin shape of its partitions, held to each rail's limit."""

import argparse
import csv
import json
import math
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

SUPPLY_V = 0.7
RAIL_VOLTS = {"VDD": SUPPLY_V, "VSS": 0.0}
LIMIT_PCT = 3.0
# a square of one M9 strap's width around each feed point
POINT_SIZE_UM = 2.0
# share of the partition's current that its own map may miss
CURRENT_TOLERANCE = 0.02


class InputError(Exception):
    pass


def read_config(path):
    """A sign-off configuration with the files that it includes, later keys over earlier ones."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    merged = {}
    for include in config.pop("include", []):
        merge(merged, read_config(PROJECT / include))
    merge(merged, config)
    return merged


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_report(folder):
    """The partition's power and its own worst drop, from its sign-off report."""
    path = folder / "report.json"
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        return float(figures["power_mw"]), float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw or ir_drop_pct figure ({error!r})")


def metal(layer):
    return int(layer[1:]) if layer[:1] == "M" and layer[1:].isdigit() else -1


def read_sinks(path):
    """Current through the vias under the pin layer, by point of the partition's own frame.

    The partition's sign-off feeds its pin shapes, which are its top metal, so all the current
    that it draws passes these vias.
    """
    rows = []
    try:
        with open(path) as stream:
            reader = csv.reader(stream)
            next(reader)
            for row in reader:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
    except (OSError, StopIteration, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error!r}")
    if not rows:
        raise InputError(f"{path}: no wire")
    top = max(max(metal(row[0]), metal(row[3])) for row in rows)
    sinks = {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1 or top not in (metal(layer0), metal(layer1)):
            continue
        point = (x0, y0) if metal(layer0) == top else (x1, y1)
        sinks[point] = sinks.get(point, 0.0) + current
    return sinks


def write_inputs(arguments):
    power = read_config(arguments.config).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        raise InputError(f"{arguments.config}: no power.sources")
    for net, points in sources.items():
        if net not in RAIL_VOLTS:
            raise InputError(f"{arguments.config}: no voltage known for rail {net}")
        if not points:
            raise InputError(f"{arguments.config}: rail {net} has no feed point")
        try:
            with open(arguments.out / f"{net}.vsrc", "w") as stream:
                for _, x, y in points:
                    stream.write(f"{float(x)}, {float(y)}, {POINT_SIZE_UM}, {RAIL_VOLTS[net]}\n")
        except (TypeError, ValueError) as error:
            raise InputError(f"{arguments.config}: a feed point of {net} is not [layer, x, y] ({error})")

    partition_mw, _ = read_report(arguments.partition_signoff)
    expected = partition_mw / 1000 / SUPPLY_V
    for net in sources:
        path = arguments.partition_signoff / "ir" / f"{net}.current.csv"
        sinks = read_sinks(path)
        total = sum(sinks.values())
        if abs(total - expected) > CURRENT_TOLERANCE * expected:
            raise InputError(f"{path}: {total * 1000:.2f} mA leave the pins, against {expected * 1000:.2f} mA "
                             f"of the partition's power")
        with open(arguments.out / f"{net}_sinks.csv", "w") as stream:
            stream.write("x,y,share\n")
            for (x, y), current in sorted(sinks.items()):
                stream.write(f"{x},{y},{current / total!r}\n")

    # sign-off adds macro_mw to each instance of a macro, and counts a hardened block at the
    # power of its own run unless macro_mw names it
    macro_mw = power.get("macro_mw", {})
    total = 0.0
    count = 0
    try:
        with open(arguments.power) as stream, open(arguments.out / "power.tsv", "w") as out:
            out.write("instance\tcell\twatts\n")
            for row in csv.DictReader(stream, delimiter="\t"):
                default = partition_mw if row["cell"] == arguments.partition else 0.0
                watts = float(row["total_w"]) + macro_mw.get(row["cell"], default) / 1000
                if not math.isfinite(watts) or watts < 0:
                    raise InputError(f"{arguments.power}: {watts} W for {row['instance']}")
                out.write(f"{row['instance']}\t{row['cell']}\t{watts!r}\n")
                total += watts
                count += 1
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{arguments.power}: {error!r}")
    if count == 0:
        raise InputError(f"{arguments.power}: no instance")
    print(f"pin_ir: {count} instances at {total * 1000:.2f} mW, {arguments.partition} at {partition_mw:.2f} mW; "
          + ", ".join(f"{net} fed at {len(points)} points" for net, points in sources.items()))


def read_voltages(path, wanted):
    """Voltage of each instance pin in a voltage file, for the instances wanted."""
    voltages = {}
    try:
        with open(path) as stream:
            reader = csv.reader(stream)
            header = [name.strip().lower() for name in next(reader)]
            instance = header.index("instance")
            voltage = header.index("voltage")
            for row in reader:
                name = row[instance].strip()
                if name in wanted:
                    voltages[name] = float(row[voltage])
    except (OSError, StopIteration, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error!r}")
    return voltages


def read_feeds(path):
    feeds = []
    try:
        with open(path) as stream:
            for line in stream:
                x, y, _, _ = (float(field) for field in line.split(","))
                feeds.append((x, y))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error!r}")
    if not feeds:
        raise InputError(f"{path}: no feed point")
    return feeds


def check(arguments):
    folder = arguments.folder
    _, partition_pct = read_report(arguments.partition_signoff)
    try:
        with open(folder / "probes.csv") as stream:
            probes = list(csv.DictReader(stream))
    except OSError as error:
        raise InputError(str(error))
    if not probes:
        raise InputError(f"{folder / 'probes.csv'}: no probe")
    groups = {}
    for probe in probes:
        groups.setdefault((probe["partition"], probe["net"]), []).append(probe)
    partitions = sorted({partition for partition, _ in groups}, key=lambda name: (len(name), name))
    names = {probe["probe"] for probe in probes}

    rows = []
    pins = []
    for net in sorted({net for _, net in groups}):
        if net not in RAIL_VOLTS:
            raise InputError(f"no voltage known for rail {net}")
        rail = RAIL_VOLTS[net]

        def drop(voltage):
            return abs(voltage - rail) * 1000

        spread = read_voltages(folder / f"{net}_spread.csv", names)
        middles = read_voltages(folder / f"{net}_middle.csv", names)
        signoff_file = arguments.signoff_ir / f"{net}.voltage.csv"
        signoff = read_voltages(signoff_file, set(partitions))
        feeds = read_feeds(folder / f"{net}.vsrc")
        for partition in partitions:
            own = groups.get((partition, net), [])
            on_pins = [probe for probe in own if probe["kind"] in ("pin", "sink")]
            centre = [probe for probe in own if probe["kind"] == "centre"]
            if not on_pins or len(centre) != 1:
                raise InputError(f"{partition} {net}: {len(on_pins)} probes on the pins, {len(centre)} at their middle")
            unread = [probe["probe"] for probe in own if probe["probe"] not in spread or probe["probe"] not in middles]
            if unread:
                raise InputError(f"{partition} {net}: no voltage at {len(unread)} probes, such as {unread[0]}")
            if partition not in signoff:
                raise InputError(f"{signoff_file}: no voltage of {partition}")

            shapes = {}
            for probe in on_pins:
                shapes.setdefault(int(probe["shape"]), []).append(probe)
            for index, shape in sorted(shapes.items()):
                worst = max(shape, key=lambda probe: drop(spread[probe["probe"]]))
                pins.append([partition, net, index, *(worst[key] for key in ("x1", "y1", "x2", "y2", "x", "y")),
                             f"{drop(spread[worst['probe']]):.4f}",
                             f"{min(drop(spread[probe['probe']]) for probe in shape):.4f}"])

            worst = max(on_pins, key=lambda probe: drop(spread[probe["probe"]]))
            x, y = float(worst["x"]), float(worst["y"])
            worst_mv = drop(spread[worst["probe"]])
            worst_pct = worst_mv / 10 / SUPPLY_V
            rows.append({
                "partition": partition, "rail": net, "worst_mv": worst_mv, "worst_pct": worst_pct,
                "x": x, "y": y, "shape": int(worst["shape"]),
                "x1": float(worst["x1"]), "y1": float(worst["y1"]), "x2": float(worst["x2"]), "y2": float(worst["y2"]),
                "feed_um": min(math.hypot(x - feed_x, y - feed_y) for feed_x, feed_y in feeds),
                "middle_mv": drop(spread[centre[0]["probe"]]),
                "middles_mv": drop(middles[centre[0]["probe"]]),
                "signoff_mv": drop(signoff[partition]),
                "total_pct": worst_pct + partition_pct,
                "passed": worst_pct + partition_pct <= LIMIT_PCT,
            })

    with open(folder / "pins.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["partition", "rail", "shape", "x1", "y1", "x2", "y2", "worst_x", "worst_y", "worst_mv",
                         "least_mv"])
        writer.writerows(pins)
    with open(folder / "summary.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    lines = [
        f"pin_ir: {arguments.odb} at {SUPPLY_V} V, limit {LIMIT_PCT}% a rail with the partition's own "
        f"{partition_pct:.3f}% ({arguments.partition_signoff / 'report.json'})",
        "  worst: the top's drop at the pins, with the partition's current where its own sign-off draws it",
        "  at the pins' middle: with that current, with the current in equal shares at the middle of each pin shape,",
        "  and sign-off's figure",
        f"  {'':4}  {'partition':10} {'rail':4}  {'worst mV':>8} {'%':>6}  {'at x, y um':16} {'pin shape um':33} "
        f"{'feed um':>7}  {'middle mV':>9} {'shares mV':>9} {'sign-off':>8}  {'total %':>7}",
    ]
    for row in rows:
        place = f"{row['x']:.2f}, {row['y']:.2f}"
        box = f"{row['x1']:.3f} {row['y1']:.3f} {row['x2']:.3f} {row['y2']:.3f}"
        lines.append(f"  {'pass' if row['passed'] else 'FAIL':4}  {row['partition']:10} {row['rail']:4}  "
                     f"{row['worst_mv']:8.2f} {row['worst_pct']:6.3f}  {place:16} {box:33} {row['feed_um']:7.1f}  "
                     f"{row['middle_mv']:9.2f} {row['middles_mv']:9.2f} {row['signoff_mv']:8.2f}  "
                     f"{row['total_pct']:7.3f}")
    failed = sum(not row["passed"] for row in rows)
    lines.append(f"pin_ir: {'FAIL' if failed else 'PASS'}, {len(rows) - failed} passed, {failed} failed; "
                 f"each pin shape in {folder / 'pins.csv'}")
    text = "\n".join(lines)
    print(text)
    (folder / "report.txt").write_text(text + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="write the feed points, the power of each instance and the "
                                 "partition's current map for flow/lib/pin_ir.tcl")
    inputs.add_argument("--config", type=Path, required=True, help="the top's sign-off configuration")
    inputs.add_argument("--power", type=Path, required=True, help="sign-off's power of each instance of the top")
    inputs.add_argument("--partition", required=True, help="the partition's cell")
    inputs.add_argument("--partition-signoff", type=Path, required=True, help="the partition's sign-off folder")
    inputs.add_argument("--out", type=Path, required=True)
    checking = commands.add_parser("check", help="read the voltages that flow/lib/pin_ir.tcl wrote and hold "
                                   "the drop to the limit")
    checking.add_argument("--folder", type=Path, required=True, help="the folder of 'inputs' and the solve")
    checking.add_argument("--partition-signoff", type=Path, required=True)
    checking.add_argument("--signoff-ir", type=Path, required=True, help="the top's sign-off folder of the drop")
    checking.add_argument("--odb", default="", help="the database solved, for the heading")
    arguments = parser.parse_args()

    try:
        if arguments.command == "inputs":
            arguments.out.mkdir(parents=True, exist_ok=True)
            write_inputs(arguments)
            return 0
        return check(arguments)
    except InputError as error:
        print(f"pin_ir: FAIL, cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
