#!/usr/bin/env python3
"""Copy a netlist with the scan outputs made internal wires, for the equivalence check.

The RTL ties scan_out to 0 and the chains drive it after placement, so these outputs are
compared in no mode; the reference has them removed too.
"""
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
found = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not found:
    sys.exit(f"unscanned_netlist: no module {top} in {source}")
ports = [port.strip() for port in found.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"unscanned_netlist: module {top} has no port scan_out")
header = f"module {top}(" + ", ".join(port for port in ports if port != "scan_out") + ");"
text = text[:found.start()] + header + text[found.end():]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text, count=1)
if count != 1:
    sys.exit(f"unscanned_netlist: no output declaration of scan_out in {source}")
open(target, "w").write(text)
