#!/usr/bin/env python3
"""Each floorplan fault, written into a copy of a placed level, must fail its own line of check_floorplan."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[2]
CHECK = PROJECT / "scripts" / "check_floorplan.py"

# case, file it changes, check that must fail, levels
CASES = [
    ("macro_rotated", "def", "macro orientation", ("hagg_bucket", "hagg")),
    ("pin_moved", "def", "pin sides", ("hagg_bucket", "hagg")),
    ("cell_in_halo", "def", "keep-outs", ("hagg_bucket", "hagg")),
    ("partition_moved", "def", "channel widths", ("hagg",)),
    ("long_chain", "chains", "scan chains", ("hagg_bucket", "hagg")),
    ("chain_on_synchronizer", "chains", "scan chains", ("hagg_bucket", "hagg")),
    ("layers_too_high", "settings", "routing layers", ("hagg_bucket", "hagg")),
    ("utilization_setting", "settings", "utilization setting", ("hagg_bucket",)),
    ("utilization_placed", "def", "utilization placed", ("hagg_bucket",)),
    ("spares_over_budget", "def", "spare utilization", ("hagg_bucket",)),
]


def run_check(files):
    result = subprocess.run([sys.executable, str(CHECK), str(files["def"]), "--chains", str(files["chains"]),
                             "--settings", str(files["settings"])], capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        found = re.match(r"\s+(pass|FAIL)\s+(\S+(?: \S+)?)\s{2,}", line)
        if found:
            lines[found.group(2).strip()] = found.group(1)
    return result.returncode, lines, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="hagg_bucket", choices=("hagg_bucket", "hagg"))
    parser.add_argument("--def-file", type=Path, help="placed DEF, build/LEVEL/place.def by default")
    parser.add_argument("--chains", type=Path, help="chain report, build/LEVEL/reports/scan_chains.rpt by default")
    parser.add_argument("--settings", type=Path, help="flow settings, flow/LEVEL/setup.tcl by default")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "checks" / "bad_floorplan")
    arguments = parser.parse_args()

    base = {"def": arguments.def_file or PROJECT / "build" / arguments.level / "place.def",
            "chains": arguments.chains or PROJECT / "build" / arguments.level / "reports" / "scan_chains.rpt",
            "settings": arguments.settings or PROJECT / "flow" / arguments.level / "setup.tcl"}
    for kind, path in base.items():
        if not path.is_file():
            sys.exit(f"run_cases: the {kind} file {path} is missing")

    status, base_lines, text = run_check(base)
    if not base_lines:
        sys.exit(f"run_cases: check_floorplan gave no result lines on the base:\n{text}")
    print(f"base {base['def']}: " + ", ".join(f"{name} {result}" for name, result in base_lines.items()))

    passed = failed = 0
    for case, kind, check, levels in CASES:
        if arguments.level not in levels:
            continue
        if base_lines.get(check) != "pass":
            print(f"FAIL  {case}: '{check}' does not pass on the base, so the case shows nothing")
            failed += 1
            continue
        files = dict(base)
        files[kind] = arguments.work / arguments.level / case / base[kind].name
        made = subprocess.run([sys.executable, str(HERE / "make_case.py"), case, str(base[kind]), str(files[kind])],
                              capture_output=True, text=True)
        if made.returncode != 0:
            print(f"FAIL  {case}: the generator failed: {made.stderr.strip() or made.stdout.strip()}")
            failed += 1
            continue
        status, lines, text = run_check(files)
        if status != 0 and lines.get(check) == "FAIL":
            detail = next(line.split(check, 1)[1].strip() for line in text.splitlines() if check in line
                          and "FAIL" in line)
            print(f"pass  {case}: {check} fails ({detail})")
            passed += 1
        else:
            print(f"FAIL  {case}: check_floorplan exited {status} with '{check}' {lines.get(check, 'missing')}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
