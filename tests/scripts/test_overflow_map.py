import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "overflow_map"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run(case):
    command = [sys.executable, str(ROOT / "scripts" / "overflow_map.py"), str(CASES / case), "pds_slice",
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"), "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_report_is_mapped():
    code, output = run("good")
    assert code == 0, output
    assert "2 gcell edges over the adjusted capacity" in output
    assert "1 horizontal, 1 vertical" in output
    assert "nets through the overflowing edges: 2, on 3 edge crossings" in output


def test_unparsed_line_stops_the_map():
    code, output = run("bad")
    assert code == 2, output
    assert "CANNOT RUN" in output


def test_missing_report_stops_the_map():
    code, output = run("no_such_stage")
    assert code == 2, output
