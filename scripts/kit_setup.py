#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform, without the withdrawn fakeram_256x128."""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = ("fakeram_256x128",)
VIEW_SUFFIXES = (".lef", ".lib", ".lib.gz", ".gds", ".gds.gz", ".v", ".sv")


def is_withdrawn(relative):
    return any(name in relative.name for name in WITHDRAWN)


def platform_files(source):
    kept = []
    dropped = []
    for folder, subfolders, names in os.walk(source, followlinks=True):
        subfolders.sort()
        for name in sorted(names):
            relative = (Path(folder) / name).relative_to(source)
            if is_withdrawn(relative):
                dropped.append(relative)
            else:
                kept.append(relative)
    return kept, dropped


def content_digest(source, files):
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for relative in files:
        digest.update(str(relative).encode() + b"\0")
        with open(source / relative, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        digest.update(b"\0")
    return digest.hexdigest()


def build_copy(source, target, files):
    staging = target.with_name(target.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    for relative in files:
        link = staging / relative
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to((source / relative).resolve())
    if target.exists():
        shutil.rmtree(target)
    staging.rename(target)


def check_copy(target, dropped):
    found = [path for path in target.rglob("*") if is_withdrawn(path.relative_to(target))]
    if found:
        sys.exit(f"kit_setup: withdrawn views still in the copy: {found}")
    for relative in dropped:
        if (target / relative).exists():
            sys.exit(f"kit_setup: {relative} still in the copy")
    for path in target.rglob("*"):
        if path.is_symlink() and not path.exists():
            sys.exit(f"kit_setup: broken link {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default_source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--source", type=Path, default=default_source)
    parser.add_argument("--target", type=Path, default=Path("build/kit/asap7"))
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    target = arguments.target.absolute()
    stamp = target.with_name(target.name + ".sha256")
    if not (source / "lef").is_dir() or not (source / "lib").is_dir():
        sys.exit(f"kit_setup: {source} is not an ASAP7 platform")

    kept, dropped = platform_files(source)
    views = [relative for relative in dropped if relative.name.endswith(VIEW_SUFFIXES)]
    if not views:
        sys.exit("kit_setup: the platform has no fakeram_256x128 views to withdraw; check --source")
    digest = content_digest(source, kept)

    if target.is_dir() and stamp.is_file() and stamp.read_text().strip() == digest:
        check_copy(target, dropped)
        print(f"kit_setup: {target} is up to date ({len(kept)} files)")
        return

    # the digest file changes only here, so make sees a new date on it only when the kit changed
    build_copy(source, target, kept)
    check_copy(target, dropped)
    stamp.write_text(digest + "\n")
    print(f"kit_setup: {target} built from {source}: {len(kept)} files linked, "
          f"{len(dropped)} withdrawn ({', '.join(str(path) for path in dropped)})")


if __name__ == "__main__":
    main()
