import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_utilization"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run(level, layout):
    command = [sys.executable, str(ROOT / "scripts" / "check_utilization.py"), level, "--def", str(CASES / layout),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"), "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--lef", str(CASES / "slice.lef"), "--pending", "/dev/null"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.mark.parametrize("level, layout", [("pds_slice", "good_slice.def"), ("pds_slice", "good_spares_slice.def"),
                                           ("pds", "good_top.def")])
def test_good_layout_passes(level, layout):
    code, output = run(level, layout)
    assert code == 0, output
    assert output.splitlines()[-1].startswith(f"UTILIZATION PASS {level}")


@pytest.mark.parametrize("level, layout, item", [
    ("pds_slice", "bad_slice.def", "utilization"),
    ("pds_slice", "near_slice.def", "utilization"),
    ("pds_slice", "bad_spares_slice.def", "utilization/without_spares"),
    ("pds", "bad_top.def", "channel/north"),
])
def test_bad_layout_fails(level, layout, item):
    code, output = run(level, layout)
    assert code == 1, output
    assert f"FAIL  {item}:" in output


def test_utilization_with_and_without_spares():
    _, output = run("pds_slice", "bad_spares_slice.def")
    assert "PASS  utilization: 53.2% (19 um2 of cells with the spares," in output
    assert "FAIL  utilization/without_spares: 52.17% (0.4 um2 of 1 spares taken out; 52.5% at least)" in output


def test_no_spares_give_the_same_figure():
    _, output = run("pds_slice", "good_slice.def")
    assert "PASS  utilization: 53.2% " in output
    assert "PASS  utilization/without_spares: 53.21% (no spares in the layout;" in output


def test_missing_layout_cannot_pass():
    code, output = run("pds_slice", "no_such.def")
    assert code == 2, output
    assert "FAIL  run:" in output
