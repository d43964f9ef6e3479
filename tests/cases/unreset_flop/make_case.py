#!/usr/bin/env python3
"""Copy the RTL with the reset of the reg_ack flop taken out."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from rtl_copy import patched_copy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output", type=Path, help="folder for the patched RTL")
arguments = parser.parse_args()

reset = "      request <= 1'b0;\n      reg_ack <= 1'b0;\n"
path = patched_copy(arguments.output, "hagg_reg_port.sv", reset, "      request <= 1'b0;\n")
print(f"make_case: reg_ack in {path} has no reset")
