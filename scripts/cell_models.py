"""Simulation models of the ASAP7 cells for every Vt flavour, written to a run folder."""

import argparse
import re
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = PROJECT / "build" / "kit" / "asap7"
FLAVOURS = ("R", "L", "SL")
COMBINATIONAL = ("AO", "OA", "SIMPLE", "INVBUF")

SEQUENTIAL = """
module DFFHQNx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
"""

SEQUENTIAL_FIXED = """
module DFFHQx4_ASAP7_75t_{vt} (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_{vt} (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_{vt} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
"""

SCAN = """
module SDFHx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

LATCH = """
module DHLx{drive}_ASAP7_75t_{vt} (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx{drive}_ASAP7_75t_{vt} (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DFFLQNx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
"""

CLOCK_GATE = """
module ICG{size}_ASAP7_75t_{vt} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
CLOCK_GATE_SIZES = ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC")

PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def kit_folder(kit=None):
    folder = Path(kit) if kit else KIT
    models = folder / "verilog" / "stdcell"
    if not models.is_dir():
        raise SystemExit(f"cell models: {models} is missing, run the kit set-up first")
    return models


def split_library(text):
    """Modules and primitives of a kit file, by name."""
    modules = {}
    primitives = {}
    for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1", text, re.M | re.S):
        target = modules if kind == "module" else primitives
        target.setdefault(name, f"{kind} {name}{body}end{kind}\n")
    return modules, primitives


def own_models(vt):
    parts = [SEQUENTIAL.format(drive=drive, vt=vt) for drive in (1, 2, 3)]
    parts.append(SEQUENTIAL_FIXED.format(vt=vt))
    parts += [SCAN.format(drive=drive, vt=vt) for drive in (1, 2, 3, 4)]
    parts += [LATCH.format(drive=drive, vt=vt) for drive in (1, 2, 3)]
    parts += [CLOCK_GATE.format(size=size, vt=vt) for size in CLOCK_GATE_SIZES]
    return "".join(parts)


def physical_stubs(vt):
    return "".join(f"module {name}_ASAP7_75t_{vt};\nendmodule\n" for name in PHYSICAL)


def write_models(path, kind, kit=None):
    """Write the cells as kind 'two_state' (own sequential models, no primitives)
    or 'four_state' (the kit's models, primitives included)."""
    models = kit_folder(kit)
    groups = list(COMBINATIONAL)
    if kind == "four_state":
        groups.append("SEQ")
    modules = {}
    primitives = {}
    for group in groups:
        files = sorted(models.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            raise SystemExit(f"cell models: expected one {group} file in {models}, found {len(files)}")
        found, tables = split_library(files[0].read_text())
        for name, body in found.items():
            modules.setdefault(name, body)
        for name, body in tables.items():
            primitives.setdefault(name, body)
    if kind == "two_state":
        modules = {name: body for name, body in modules.items() if "altos_" not in body}
        primitives = {}

    text = ["`timescale 1ns/1ps\n"]
    text += primitives.values()
    for vt in FLAVOURS:
        for body in modules.values():
            text.append(body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} "))
        if kind == "two_state":
            text.append(own_models(vt))
        text.append(physical_stubs(vt))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text))
    return Path(path)


def clock_gate_models(path, kit=None):
    """The kit cells that the RTL instantiates, for RTL runs: the clock gate, and the plain
    gates that the reset bypass uses."""
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    gates = Path(path).with_name("rtl_gates.v")
    write_models(gates, "two_state", kit)
    text = "".join(CLOCK_GATE.format(size=size, vt=vt) for vt in FLAVOURS for size in CLOCK_GATE_SIZES)
    Path(path).write_text(text + gates.read_text().replace("`timescale 1ns/1ps\n", "", 1))
    return Path(path)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the models of the kit cells that the RTL instantiates.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--kit", type=Path, help="run-time copy of the kit (default: build/kit/asap7)")
    arguments = parser.parse_args()
    clock_gate_models(arguments.output, arguments.kit)
