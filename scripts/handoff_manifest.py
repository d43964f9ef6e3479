#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its sha256, the commit and run, and the figures
of sign-off and of the insert latency check."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LEVEL_FILES = (".odb", ".gds", ".def", ".lef", ".v", ".spef", "_ss.lib", "_tt.lib", "_ff.lib", "_func.sdc",
               "_shift.sdc")


def fail(message):
    raise SystemExit(f"handoff_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], cwd=PROJECT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"git {' '.join(arguments)}: {error}")
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def read_json(path, what):
    if not path.is_file():
        fail(f"{path} is missing ({what})")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def figure(source, table, name):
    value = table.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{source} has no figure {name}")
    return value


def level_figures(folder, path, level=None):
    """Figures of one level's sign-off report, which must have judged the DEF and GDS handed off."""
    report = read_json(path, "written by signoff run")
    level = level or report.get("name")
    if not level or not (folder / level).is_dir():
        fail(f"{path} is the report of {level!r}, which has no folder in {folder}")
    # A level with open items is handed off as not signed off, with the items in the manifest.
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN"):
        fail(f"{path}: sign-off verdict of {level} is {verdict!r}, neither PASS nor OPEN")
    inputs = report.get("inputs", {})
    for suffix in (".def", ".gds"):
        judged = [digest for name, digest in inputs.items() if name.endswith(f"/final/{level}{suffix}")]
        if not judged:
            fail(f"{path} names no final {level}{suffix} among its inputs")
        # an ECO's report also names its start database's DEF, which differs from the one handed off
        if sha256(folder / level / f"{level}{suffix}") not in judged:
            fail(f"{path} judged another {level}{suffix} than the one handed off; run sign-off again")
    table = report.get("figures", {})
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                figures[f"{side} slack {mode} {corner} (ns)"] = figure(path, table, f"{side}_slack_{mode}_{corner}_ns")
    figures["IR drop (%)"] = figure(path, table, "ir_drop_pct")
    figures["IR drop (mV)"] = figure(path, table, "ir_drop_mv")
    figures["throughput, uniform keys (tuples per 1,000 cycles)"] = figure(path, table,
                                                                        "bench_uniform_tuples_per_kcycle")
    figures["throughput, sweep every 8,192 tuples (tuples per 1,000 cycles)"] = figure(
        path, table, "bench_sweep_tuples_per_kcycle")
    open_items = []
    if verdict == "OPEN":
        for name, check in report.get("checks", {}).items():
            if check.get("status") != "open":
                continue
            for item in check.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    open_items.append(f"{name}:{item.get('name')}")
        if not open_items:
            fail(f"{path}: verdict OPEN, but no open item is named")
    return level, report.get("version", "unknown"), figures, verdict, open_items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", type=Path, required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--signoff", action="append", required=True,
                        help="report.json of one level's sign-off, once for each level, as PATH or LEVEL=PATH "
                             "where the configuration's name is not the level's")
    parser.add_argument("--eco", help="the change that made the top, such as 'ECO 1'")
    parser.add_argument("--start", type=Path, help="the database that the change started from")
    parser.add_argument("--masks", type=Path,
                        help="list of the layers that the change rewrote, from scripts/changed_layers.py --out")
    parser.add_argument("--latency", type=Path, required=True, help="result of scripts/insert_latency.py --result")
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--grade", required=True, help="speed grade and period, such as '1.2 GHz, core_clk 833 ps'")
    parser.add_argument("--layouts", required=True,
                        help="the recorded layout run of each level, such as 'hagg_bucket bucket-09, hagg eco1-09'")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    folder = arguments.folder
    for name in ("run", "grade", "layouts"):
        if not getattr(arguments, name).strip():
            fail(f"--{name} is empty")
    if not (folder / "kit_setup.py").is_file():
        fail(f"{folder}/kit_setup.py is missing")
    masks = None
    if arguments.masks:
        if not arguments.eco:
            fail("--masks names the layers of a change, so it needs --eco")
        if not arguments.masks.is_file():
            fail(f"{arguments.masks} is missing (written by scripts/changed_layers.py --out)")
        masks = " ".join(arguments.masks.read_text().split())
        if not masks:
            fail(f"{arguments.masks} is empty")

    levels = []
    verdicts = {}
    versions = set()
    figures = {}
    for entry in arguments.signoff:
        name, _, path = entry.rpartition("=")
        level, version, found, verdict, open_items = level_figures(folder, Path(path), name or None)
        verdicts[level] = (verdict, open_items)
        levels.append(level)
        versions.add(version)
        figures[level] = found
    for level in levels:
        missing = [suffix for suffix in LEVEL_FILES if not (folder / level / f"{level}{suffix}").is_file()]
        if missing:
            fail(f"{folder}/{level} lacks {', '.join(level + suffix for suffix in missing)}")

    latency = read_json(arguments.latency, "written by scripts/insert_latency.py --result")
    worst = figure(arguments.latency, latency, "max_cycles_not_stalled")
    stalled = figure(arguments.latency, latency, "max_cycles_stalled")
    limit = figure(arguments.latency, latency, "limit_cycles")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != arguments.out)

    width = max(len(name) for name in figures[levels[0]])
    lines = ["Loviisa-HAGG hand-off", "",
             f"grade: {arguments.grade}",
             f"run: {arguments.run}",
             f"layout runs: {arguments.layouts}",
             f"commit: {commit}",
             f"tree: {'clean' if not changes else f'{len(changes)} paths differ from the commit'}",
             f"sign-off: {', '.join(sorted(versions))}"]
    for level in levels:
        verdict, open_items = verdicts[level]
        if verdict == "PASS":
            lines.append(f"{level}: SIGNOFF PASS")
        else:
            lines.append(f"{level}: SIGNOFF OPEN, not signed off; open: {', '.join(open_items)}")
    lines.append("")
    if arguments.eco:
        if not arguments.start or not arguments.start.is_file():
            fail(f"{arguments.eco} names no start database that exists ({arguments.start})")
        lines.append(f"change: {arguments.eco}, made on the routed database {arguments.start}")
        if masks:
            lines.append(f"masks changed by {arguments.eco}: {masks}")
        lines += [f"start database sha256: {sha256(arguments.start)}", ""]
    lines += [
             "Each level has its database (.odb), GDS, DEF, LEF, netlist (.v), Liberty at SS, TT and FF, and",
             "SDC of the modes func and shift. Each level's one SPEF serves SS, TT and FF, since the kit has",
             "one set of extraction rules.", "",
             "Figures of sign-off", "",
             f"{'figure':<{width}}  " + "  ".join(f"{level:>12}" for level in levels)]
    for name in figures[levels[0]]:
        lines.append(f"{name:<{width}}  " + "  ".join(f"{figures[level][name]:>12g}" for level in levels))
    lines += ["", f"Insert latency, partition port to write-back: {worst:g} cycles at most for every tuple not "
              f"stalled (limit {limit:g}), {stalled:g} for stalled tuples.", "",
              "Files, each line as sha256sum writes it", ""]
    lines += [f"{sha256(path)}  {path.relative_to(folder)}" for path in files]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {arguments.out}, {len(files)} files, commit {commit[:12]}"
          f"{'' if not changes else ' with local changes'}, run {arguments.run}")


if __name__ == "__main__":
    sys.exit(main())
