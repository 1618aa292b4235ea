"""The current-density check passes a small grid within its limits, and fails an excess, a bad line and a gap."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/current_density.py"

TECH_LEF = """
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ; # mA/um
END Metal1
LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
{metal2}
END Metal2
END LIBRARY
"""

CELL_LEF = """
VERSION 5.8 ;
MACRO filler
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 0.48 4.0 ;
    END
  END VDD
END filler
MACRO tabbed
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 0.96 4.0 ;
        RECT 0.35 2.5 0.61 4.0 ;
    END
  END VDD
END tabbed
END LIBRARY
"""

# A Metal1 rail fed by a Metal2 strap over one via of 2 x 2 cuts, and a cell on the rail.
LAYOUT_DEF = """
VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
VIAS 1 ;
    - via1_2x2 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 50 50 50 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 2 ;
    - cell0 filler + PLACED ( 5000 -2780 ) N ;
    - cell1 tabbed + PLACED ( 30000 -2780 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 40000 1000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 10000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 1000 ) via1_2x2 ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def currents(rail_amperes):
    """Rail, strap and via rows of the solved network, in amperes."""
    return (HEADER
            + f"Metal1,5.0000,1.0000,Metal1,12.0000,1.0000,{rail_amperes:.3e}\n"
            + "Metal2,20.0000,1.0000,Metal2,20.0000,6.0000,5.000e-04\n"
            + "Metal1,19.8000,1.0000,Metal2,20.0000,1.2000,5.000e-04\n")


def run(tmp_path, current_text, metal2_limit="  DCCURRENTDENSITY AVERAGE 2 ;", extra=()):
    (tmp_path / "tech.lef").write_text(TECH_LEF.format(metal2=metal2_limit))
    (tmp_path / "cells.lef").write_text(CELL_LEF)
    (tmp_path / "layout.def").write_text(LAYOUT_DEF)
    currents_file = tmp_path / "VDD.current.csv"
    currents_file.write_text(current_text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(currents_file), "--lef", str(tmp_path / "tech.lef"),
         "--def", str(tmp_path / "layout.def"), "--cell-lef", str(tmp_path / "cells.lef"), *extra],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_within_limits(tmp_path):
    # 0.2 mA on a 0.44 um rail is 0.25 mA at 1.25 times, under 70% of 0.44 mA (0.308 mA).
    code, output = run(tmp_path, currents(2.0e-4))
    assert code == 0, output
    assert "PASS current density" in output
    assert "Via1" in output and "via of 4 cuts" in output


def test_rail_excess_fails(tmp_path):
    # 0.25 mA is 0.3125 mA at 1.25 times, just over 0.308 mA.
    code, output = run(tmp_path, currents(2.5e-4))
    assert code == 1, output
    assert any(line.startswith("VDD   Metal1") and line.endswith("FAIL") for line in output.splitlines()), output


def test_unparsed_line_fails(tmp_path):
    code, output = run(tmp_path, currents(2.0e-4) + "Metal1,5.0,1.0,Metal1,six,1.0,1e-4\n")
    assert code == 1, output
    assert "VDD.current.csv:5: unparsed line" in output


def test_layer_without_limit_fails(tmp_path):
    code, output = run(tmp_path, currents(2.0e-4), metal2_limit="")
    assert code == 1 and "Metal2 has no DC limit" in output, output
    code, output = run(tmp_path, currents(2.0e-4), metal2_limit="  DCCURRENTDENSITY AVERAGE WIDTH 1 2 ; TABLEENTRIES 2 2 ;")
    assert code == 1 and "Metal2 has a DC limit that is not one average value" in output, output
    code, output = run(tmp_path, currents(2.0e-4).replace("Metal2,20.0000,1.0000,Metal2", "Metal3,20.0000,1.0000,Metal3"))
    assert code == 1 and "Metal3 is not in the technology LEF" in output, output


def test_empty_or_missing_file_fails(tmp_path):
    code, output = run(tmp_path, "")
    assert code == 1 and "empty" in output, output
    code, output = run(tmp_path, HEADER)
    assert code == 1 and "no segment" in output, output
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "VSS.current.csv"), "--lef", str(tmp_path / "tech.lef"),
                             "--def", str(tmp_path / "layout.def")], capture_output=True, text=True)
    assert result.returncode == 1 and "cannot read" in result.stdout, result.stdout


def test_segment_off_the_grid_fails(tmp_path):
    code, output = run(tmp_path, currents(2.0e-4) + "Metal1,5.0000,8.0000,Metal1,9.0000,8.0000,1.000e-06\n")
    assert code == 1 and "lies on no supply shape" in output, output


# The tab of cell1 spans x 30.35 to 30.61 and y -0.28 to 1.22, and joins the rail (y 0.78 to 1.22) at its top.
def tab_row(amperes):
    return f"Metal1,30.4800,0.4700,Metal1,30.6100,1.0000,{amperes:.3e}\n"


def test_tab_joint_judged_on_the_rail(tmp_path):
    # 0.2 mA is 0.25 mA at 1.25 times: 1.37 of 70% of the 0.26 um tab, 0.81 of 70% of the 0.44 um rail.
    code, output = run(tmp_path, currents(2.0e-4) + tab_row(2.0e-4))
    assert code == 0, output
    joint = next(line for line in output.splitlines() if line.startswith("VDD    0.8117"))
    assert "1.3736" in joint and "cell1 (tabbed)" in joint, output


def test_tab_joint_excess_fails(tmp_path):
    # 0.25 mA at 1.25 times exceeds the rail's 0.308 mA as well.
    code, output = run(tmp_path, currents(2.0e-4) + tab_row(2.5e-4))
    assert code == 1, output
    assert any(line.startswith("VDD   Metal1") and "tab joint" in line and line.endswith("FAIL")
               for line in output.splitlines()), output


def test_tab_joint_on_its_own_width_fails(tmp_path):
    code, output = run(tmp_path, currents(2.0e-4) + tab_row(2.0e-4), extra=["--no-joints"])
    assert code == 1, output
    assert "wire 0.26 um  FAIL" in output, output
