"""Reader of the chain report that the stitch step writes."""

from pathlib import Path

HEADER = ["chain", "clock", "length", "first", "last"]


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"chain report {path} is missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != HEADER:
        raise SystemExit(f"{path}: the first line is not '{' '.join(HEADER)}'")
    chains = {}
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[2].isdigit():
            raise SystemExit(f"{path}:{number}: unreadable line: {' '.join(fields)}")
        index = int(fields[0])
        if index in chains:
            raise SystemExit(f"{path}:{number}: chain {index} is listed twice")
        chains[index] = {"clock": fields[1], "length": int(fields[2]),
                         "first": fields[3], "last": fields[4]}
    if not chains:
        raise SystemExit(f"{path}: no chain is listed")
    return chains
