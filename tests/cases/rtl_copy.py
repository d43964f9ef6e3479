"""A copy of the RTL with one passage of one file replaced, for cases that a check must fail."""

import shutil
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def patched_copy(output, name, old, new):
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(PROJECT / "rtl", output)
    path = output / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_case: {path} no longer holds the passage that the case replaces")
    path.write_text(text.replace(old, new))
    return path
