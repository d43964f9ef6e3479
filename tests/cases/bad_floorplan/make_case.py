#!/usr/bin/env python3
"""Write a copy of a placed DEF, its chain report or its settings with one floorplan fault."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from layout_files import read_def

CASES = ("macro_rotated", "pin_moved", "cell_in_halo", "partition_moved", "long_chain", "chain_on_synchronizer",
         "layers_too_high", "utilization_setting", "utilization_placed", "spares_over_budget")


def units(text):
    return int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))


def edit_statement(text, head, edit):
    """Apply edit to the first DEF statement that starts with '- ' and matches head."""
    pattern = re.compile(r"^\s*- (?:" + head + r")\s[^;]*;", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"make_case: no statement matches {head}")
    return text[:found.start()] + edit(found.group(0)) + text[found.end():]


PLACEMENT = re.compile(r"((?:PLACED|FIXED) \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+)(\w+)")


def replace_placement(statement, x=None, y=None, orientation=None):
    def placed(found):
        return (f"{found.group(1)}{found.group(2) if x is None else x}{found.group(3)}"
                f"{found.group(4) if y is None else y}{found.group(5)}{orientation or found.group(6)}")
    return PLACEMENT.sub(placed, statement, count=1)


def macro_rotated(text):
    if re.search(r"^\s*- u_bucket0 ", text, re.M):
        return edit_statement(text, "u_bucket0", lambda statement: replace_placement(statement, orientation="FN"))
    return edit_statement(text, r"\S*u_key\S*u_macro", lambda statement: replace_placement(statement, orientation="N"))


def pin_moved(text):
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    xs = [int(x) for x in re.findall(r"\(\s*(-?\d+)\s+-?\d+\s*\)", die)]
    top = max(int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)\s*\)", die))
    x = min(xs) + (max(xs) - min(xs)) // 4
    return edit_statement(text, r"lk_valid|in_valid\[0\]",
                          lambda statement: replace_placement(statement, x, top - 42, "S"))


def cell_in_halo(text, path):
    layout = read_def(path)
    scale = units(text)
    macro = next(component for component in layout["components"]
                 if re.search(r"u_macro$|^u_bucket\d$", component["name"]))
    cell = next(component for component in layout["components"]
                if component["master"].startswith(("BUF", "INV", "NAND", "NOR", "AND", "OR")))
    x = int(round((macro["x"] - 0.3) * scale))
    y = int(round(macro["y"] * scale))
    return edit_statement(text, re.escape(cell["name"]), lambda statement: replace_placement(statement, x, y))


def partition_moved(text):
    def move(statement):
        x = int(PLACEMENT.search(statement).group(2))
        return replace_placement(statement, x + 5 * units(text))
    return edit_statement(text, "u_bucket3", move)


def copies_added(text, step, rename):
    """Each step-th standard cell placed a second time, named by rename(name, index)."""
    head = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.index("END COMPONENTS", head.end())
    statements = re.findall(r"^\s*- \S+ \S+ [^;]*(?:PLACED|FIXED)[^;]*;", text[head.end():end], re.M)
    cells = [statement for statement in statements
             if not re.search(r" (fake\S+|hagg_bucket|TAPCELL\S*|FILLER\S*|DECAP\S*) ", statement)]
    copies = []
    for index, statement in enumerate(cells[::step]):
        copies.append(re.sub(r"- (\S+)", lambda found: f"- {rename(found.group(1), index)}", statement.strip(),
                             count=1))
    count = int(head.group(1)) + len(copies)
    return (text[:head.start()] + f"COMPONENTS {count} ;" + text[head.end():end] + "\n".join(copies) + "\n"
            + text[end:])


def cells_added(text):
    """Each 40th standard cell placed a second time: about 2.5% more cell area, 1.3 points of utilization."""
    return copies_added(text, 40, lambda name, index: f"{name}_copy{index}")


def spares_added(text):
    """Each 12th standard cell placed a second time under a spare's name: some 8% more cell area,
    four points of utilization from spares."""
    return copies_added(text, 12, lambda name, index: f"spare_c99_copy_{index}")


def edit_first_chain(text, column, value):
    lines = text.splitlines()
    fields = lines[1].split()
    fields[column] = value
    lines[1] = "  ".join(fields)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("source", type=Path, help="the DEF, chain report or settings file the case starts from")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    case = arguments.case
    if case == "macro_rotated":
        text = macro_rotated(text)
    elif case == "pin_moved":
        text = pin_moved(text)
    elif case == "cell_in_halo":
        text = cell_in_halo(text, arguments.source)
    elif case == "partition_moved":
        text = partition_moved(text)
    elif case == "long_chain":
        text = edit_first_chain(text, 2, "1300")
    elif case == "chain_on_synchronizer":
        text = edit_first_chain(text, 4, "u_sync.meta$_DFF_P_")
    elif case == "layers_too_high":
        text, count = re.subn(r"^set signal_layers .*$", "set signal_layers M2-M8", text, flags=re.M)
        if count != 1:
            sys.exit("make_case: no signal_layers setting")
    elif case == "utilization_placed":
        text = cells_added(text)
    elif case == "spares_over_budget":
        text = spares_added(text)
    elif case == "utilization_setting":
        text, count = re.subn(r"^set utilization .*$", "set utilization 0.60", text, flags=re.M)
        if count != 1:
            sys.exit("make_case: no utilization setting")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
