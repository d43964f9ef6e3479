#!/usr/bin/env python3
"""Copy the RTL with issue limited to every other read slot, which adds two cycles to some tuples."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from rtl_copy import patched_copy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output", type=Path, help="folder for the patched RTL")
arguments = parser.parse_args()

read = "  assign table_read = state == STATE_RUN && !phase && head_valid && reserve_ok;\n"
slow = ("  logic skip_slot;\n\n  always_ff @(posedge clk) begin\n    skip_slot <= rst_n ? skip_slot ^ phase : 1'b0;\n"
        "  end\n\n" + read.replace("!phase &&", "!phase && !skip_slot &&"))
path = patched_copy(arguments.output, "hagg_bucket_control.sv", read, slow)
print(f"make_case: {path} issues in every other read slot")
