#!/usr/bin/env python3
"""Copy the console lines of a sign-off run for runs/signoff/, with paths relative to the project."""

import argparse
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="console output of signoff run")
    parser.add_argument("output", type=Path)
    parser.add_argument("--build", type=Path, default=PROJECT / "build")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        sys.exit(f"signoff_excerpt: {arguments.log} is missing")
    text = arguments.log.read_text()
    if not any(VERDICT.match(line) for line in text.splitlines()):
        sys.exit(f"signoff_excerpt: {arguments.log} has no verdict line")

    # the build folder may be a link, so both of its spellings are replaced, longest first
    build = arguments.build
    replacements = {str(build.resolve()): "build", os.path.abspath(build): "build", f"{PROJECT}/": "",
                    str(PROJECT): "."}
    # a path relative to the run's folder climbs to the root first
    text = re.sub(r"(?:\.\./)+" + re.escape(str(build.resolve()).lstrip("/")), "build", text)
    for prefix in sorted(replacements, key=len, reverse=True):
        text = text.replace(prefix, replacements[prefix])

    # A run outside the project's home has no lock to compare; the line would name that folder.
    text = re.sub(r"^N/A\s+lock\s+there is no \S+, so nothing was compared$",
                  "N/A   lock         not compared in this checkout (CI and signoff lock compare it)", text, flags=re.M)

    left = [line for line in text.splitlines() if re.search(r"(^|\s)/(var|work|tmp|home|root)/", line)]
    if left:
        sys.exit(f"signoff_excerpt: an absolute path is left in {arguments.log}: {left[0]}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
