import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_rules"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run(level, layout, pending="/dev/null"):
    command = [sys.executable, str(ROOT / "scripts" / "check_rules.py"), level, "--def", str(CASES / layout),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"), "--lef", str(LEF / "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.mark.parametrize("level, layout", [("pds_slice", "good_slice.def"), ("pds", "good_top.def")])
def test_good_layout_passes(level, layout):
    code, output = run(level, layout)
    assert code == 0, output
    assert output.splitlines()[-1].startswith(f"RULES PASS {level}")


@pytest.mark.parametrize("level, layout, item", [
    ("pds_slice", "unrouted_slice.def", "routed"),
    ("pds_slice", "bad_padding.def", "padding"),
    ("pds_slice", "bad_trunk.def", "clock_trunks"),
    ("pds", "bad_reserved_wire.def", "reserved_tracks"),
    ("pds", "bad_reserved_via.def", "reserved_tracks"),
])
def test_bad_layout_fails(level, layout, item):
    code, output = run(level, layout)
    assert code == 1, output
    assert f"FAIL  {item}:" in output
    assert output.splitlines()[-1].startswith(f"RULES FAIL {level}")


def test_missing_layout_cannot_pass():
    code, output = run("pds", "no_such.def")
    assert code == 2, output
    assert "FAIL  run:" in output


def test_pending_row_leaves_item_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_rules/pds_slice/padding    two cells abut\n")
    code, output = run("pds_slice", "bad_padding.def", pending)
    assert code == 0, output
    assert "OPEN  padding:" in output
    assert output.splitlines()[-1].startswith("RULES OPEN pds_slice")
    code, output = run("pds_slice", "good_slice.def", pending)
    assert code == 1, output
    assert "FAIL  pending:" in output
