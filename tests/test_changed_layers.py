import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "changed_layers.py"

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  PROPERTY LEF58_TYPE "TYPE CUT ; # inside a string" ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
END VIA23
VIARULE M2_M1 GENERATE DEFAULT
  LAYER M1 ;
    ENCLOSURE 0 0 ;
  LAYER M2 ;
    ENCLOSURE 0.002 0 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
    SPACING 0.036 BY 0.036 ;
END M2_M1
END LIBRARY
"""

VIAS = [
    "- via1_row + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 "
    "+ ROWCOL 1 4 ;",
    "- VIA23_wide + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;",
]

SPECIAL = [
    "- VDD ( * VDD ) + USE POWER",
    "  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20000 540 )",
    "  NEW M1 0 + SHAPE FOLLOWPIN ( 10000 540 ) via1_row ;",
]

NET_A = [
    "- a ( PIN a ) ( u1 A ) + USE SIGNAL",
    "  + ROUTED M3 ( 0 5000 ) ( * 2000 )",
    "  NEW M2 ( 0 2000 ) ( 1000 * )",
    "  NEW M1 ( 1000 2000 ) VIA12",
    "  NEW M2 ( 0 2000 ) VIA23_wide ;",
]

NET_N1 = [
    "- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL",
    "  + ROUTED M2 ( 1100 1500 ) ( 3000 * )",
    "  NEW M3 ( 2000 1000 ) ( * 3000 )",
    "  NEW M1 ( 3000 1500 ) VIA12",
    "  NEW M2 ( 1100 1500 ) RECT ( -10 -9 10 9 ) ;",
]


def write_def(path, nets=(NET_A, NET_N1), special=SPECIAL, vias=VIAS, with_nets=True):
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
            f"VIAS {len(vias)} ;", *vias, "END VIAS",
            "COMPONENTS 2 ;", "- u1 INV + PLACED ( 1000 1000 ) N ;", "- u2 INV + PLACED ( 3000 1000 ) N ;",
            "END COMPONENTS",
            "PINS 1 ;", "- a + NET a + DIRECTION INPUT + USE SIGNAL",
            "  + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 5000 ) N ;", "END PINS",
            "SPECIALNETS 1 ;", *special, "END SPECIALNETS"]
    if with_nets:
        text += [f"NETS {len(nets)} ;", *(line for net in nets for line in net), "END NETS"]
    text.append("END DESIGN")
    path.write_text("\n".join(text) + "\n")
    return path


def run(folder, start, final):
    lef = folder / "tech.lef"
    lef.write_text(LEF)
    out = folder / "masks.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(final), "--lef", str(lef),
                             "--out", str(out)], capture_output=True, text=True, timeout=60)
    lines = result.stdout.strip().splitlines()
    listed = out.read_text().strip() if out.is_file() else None
    return result.returncode, lines[-1] if lines else "", listed, result.stdout + result.stderr


def test_equal_defs_report_none(tmp_path):
    start = write_def(tmp_path / "start.def")
    final = write_def(tmp_path / "final.def")
    status, last, listed, output = run(tmp_path, start, final)
    assert status == 0, output
    assert last == "changed_layers: none"
    assert listed == "none"
    assert "COMPONENTS: equal" in output and "PINS: equal" in output


def test_reversed_and_reordered_wires_are_equal(tmp_path):
    turned = [NET_N1[0], "  + ROUTED M2 ( 1100 1500 ) RECT ( -10 -9 10 9 )", "  NEW M3 ( 2000 3000 ) ( * 1000 )",
              "  NEW M1 ( 3000 1500 ) VIA12", "  NEW M2 ( 3000 1500 ) ( 1100 * ) ;"]
    start = write_def(tmp_path / "start.def")
    final = write_def(tmp_path / "final.def", nets=(turned, NET_A))
    status, last, _, output = run(tmp_path, start, final)
    assert status == 0, output
    assert last == "changed_layers: none"


def test_moved_segment_on_m3(tmp_path):
    moved = [line.replace("( 2000 1000 ) ( * 3000 )", "( 2036 1000 ) ( * 3000 )") for line in NET_N1]
    start = write_def(tmp_path / "start.def")
    final = write_def(tmp_path / "final.def", nets=(NET_A, moved))
    status, last, listed, output = run(tmp_path, start, final)
    assert status == 0, output
    assert last == "changed_layers: M3"
    assert listed == "M3"
    row = next(line.split() for line in output.splitlines() if line.startswith("M3 "))
    assert row[1:] == ["changed", "1", "1", "1"]


def test_added_via_from_m2_to_m3(tmp_path):
    added = NET_N1[:-1] + [NET_N1[-1].replace(" ;", ""), "  NEW M2 ( 3000 1500 ) VIA23 ;"]
    start = write_def(tmp_path / "start.def")
    final = write_def(tmp_path / "final.def", nets=(NET_A, added))
    status, last, listed, output = run(tmp_path, start, final)
    assert status == 0, output
    assert last == "changed_layers: M2 V2 M3"
    assert listed == "M2 V2 M3"


def test_new_net_and_moved_cell_are_reported(tmp_path):
    spare = ["- eco_n ( u2 Y ) + USE SIGNAL", "  + ROUTED M1 ( 3000 1000 ) ( * 1200 ) ;"]
    start = write_def(tmp_path / "start.def")
    final = write_def(tmp_path / "final.def", nets=(NET_A, NET_N1, spare))
    final.write_text(final.read_text().replace("( 3000 1000 ) N ;", "( 3054 1000 ) N ;"))
    status, last, _, output = run(tmp_path, start, final)
    assert status == 0, output
    assert last == "changed_layers: M1"
    assert "nets only in final: 1 (eco_n)" in output
    assert "COMPONENTS: differ, 1 statements only in start, 1 only in final" in output


@pytest.mark.parametrize("case", ["missing", "no nets", "unknown via", "via layer not in lef", "broken point",
                                  "unknown statement"])
def test_unreadable_def_exits_2(tmp_path, case):
    start = write_def(tmp_path / "start.def")
    final = tmp_path / "final.def"
    if case == "no nets":
        write_def(final, with_nets=False)
    elif case == "unknown via":
        write_def(final, nets=(NET_A, [line.replace("VIA12", "VIA99") for line in NET_N1]))
    elif case == "via layer not in lef":
        write_def(final, vias=[VIAS[0], VIAS[1].replace("M3", "M7")])
    elif case == "broken point":
        write_def(final, nets=(NET_A, [line.replace("( 2000 1000 )", "( 2000 )") for line in NET_N1]))
    elif case == "unknown statement":
        write_def(final, nets=(NET_A, [line.replace("+ USE SIGNAL", "+ VPIN p LAYER M2 ( 0 0 ) ( 9 9 )")
                                       for line in NET_N1]))
    status, last, listed, output = run(tmp_path, start, final)
    assert status == 2, output
    assert "changed_layers: cannot compare" in output
    assert "none" not in last
    assert listed is None
