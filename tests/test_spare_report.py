import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "spare_report.py"

LEF = """VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.2 BY 1.0 ;
END core
MACRO INV
  CLASS CORE ;
  SIZE 0.4 BY 1.0 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.2 0.15 0.8 ;
    END
  END A
END INV
MACRO NAND2
  CLASS CORE ;
  SIZE 0.6 BY 1.0 ;
END NAND2
MACRO DFF
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END DFF
MACRO TIELO
  CLASS CORE TIELOW ;
  SIZE 0.4 BY 1.0 ;
END TIELO
MACRO TAPCELL
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
END TAPCELL
MACRO FILLER
  CLASS CORE SPACER ;
  SIZE 0.2 BY 1.0 ;
END FILLER
MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
END RAM
"""

# four clusters on a 60 x 40 um block, every row point within 18.1 um of one
CENTRES = {0: (15, 10), 1: (45, 10), 2: (15, 30), 3: (45, 30)}
CLUSTER = [("inv", "INV", 0.4), ("inv", "INV", 0.4), ("nand2", "NAND2", 0.6), ("flop", "DFF", 2.0)]
MIX = "inv=2,nand2=1,flop=1"


def component_lines(clusters, logic, lacking):
    lines = []
    for index, (cx, cy) in clusters.items():
        prefix = f"spare_c{index:02d}"
        x = cx - 1.7
        for copy, (role, master, width) in enumerate(CLUSTER):
            if (index, role) == lacking:
                continue
            name = f"{prefix}_{role}_{copy}"
            lines.append(f"- {name} {master}\n  + SOURCE DIST + PLACED ( {round(x * 1000)} {(cy - 1) * 1000} ) N ;")
            x += width
        lines.append(f"- {prefix}_tie_0 TIELO + FIXED ( {(cx - 0.2) * 1000:.0f} {cy * 1000} ) FS ;")
    for index in range(logic):
        x, y = 1000 + (index % 50) * 1000, 2000 + (index // 50) * 1000
        lines.append(f"- u_core.g\\[{index}\\].u_gate NAND2 + PLACED ( {x} {y} ) N ;")
    lines.append("- tap_0 TAPCELL + FIXED ( 0 0 ) N ;")
    lines.append("- fill_0 FILLER + PLACED ( 200 0 ) N ;")
    lines.append("- u_ram RAM + FIXED ( 25000 16000 ) N ;")
    return lines


def write_layout(folder, clusters=CENTRES, logic=200, lacking=None, rows=True, broken=None):
    lef = folder / "cells.lef"
    lef.write_text(LEF)
    lines = component_lines(clusters, logic, lacking)
    if broken is not None:
        lines.insert(3, broken)
    text = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 60000 40000 ) ;"]
    if rows:
        text += [f"ROW ROW_{index} core 0 {index * 1000} {'FS' if index % 2 else 'N'} DO 300 BY 1 STEP 200 0 ;"
                 for index in range(40)]
    text += [f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN"]
    design = folder / "block.def"
    design.write_text("\n".join(text) + "\n")
    return design, lef


def run(design, lef, min_share=5.0, max_distance=25.0):
    result = subprocess.run([sys.executable, str(SCRIPT), str(design), "--lef", str(lef),
                             "--min-share", str(min_share), "--max-distance", str(max_distance),
                             "--mix", MIX], capture_output=True, text=True, timeout=60)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


def test_good_layout_passes(tmp_path):
    status, last, output = run(*write_layout(tmp_path))
    assert status == 0, output
    assert last.startswith("spare_report: PASS")
    assert "200 logic, 16 spare, 4 spare tie" in output
    assert "2320.0 um2" in output
    distance = float(output.split("lies ")[1].split()[0])
    assert 18.5 < distance < 18.7
    assert "(60.000, 40.000)" in output


def test_missing_cluster_fails_distance(tmp_path):
    clusters = {index: centre for index, centre in CENTRES.items() if index != 3}
    status, last, output = run(*write_layout(tmp_path, clusters=clusters))
    assert status == 1, output
    assert last.startswith("spare_report: FAIL, distance")
    assert "share" not in last and "mix" not in last


def test_few_spares_fail_share(tmp_path):
    status, last, output = run(*write_layout(tmp_path, logic=400))
    assert status == 1, output
    assert last.startswith("spare_report: FAIL, share 4.00 %")
    assert "distance" not in last and "mix" not in last


def test_missing_role_fails_mix(tmp_path):
    status, last, output = run(*write_layout(tmp_path, lacking=(2, "nand2")))
    assert status == 1, output
    assert last == "spare_report: FAIL, mix short in clusters 2"
    assert "2 (nand2 0 of 1)" in output


@pytest.mark.parametrize("case", ["broken line", "unknown master", "no rows", "no spares", "missing"])
def test_unreadable_input_exits_2(tmp_path, case):
    if case == "broken line":
        design, lef = write_layout(tmp_path, broken="- u_bad INV + PLACED ( 1000 ) N ;")
    elif case == "unknown master":
        design, lef = write_layout(tmp_path, broken="- u_odd NOR3 + PLACED ( 1000 1000 ) N ;")
    elif case == "no rows":
        design, lef = write_layout(tmp_path, rows=False)
    elif case == "no spares":
        design, lef = write_layout(tmp_path, clusters={})
    else:
        design, lef = write_layout(tmp_path)
        design = tmp_path / "absent.def"
    status, last, output = run(design, lef)
    assert status == 2, output
    assert last.startswith("spare_report: FAIL, cannot judge")
