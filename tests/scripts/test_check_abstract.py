import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_abstract"


def run(changed):
    command = [sys.executable, str(ROOT / "scripts" / "check_abstract.py"), str(CASES / "released.lef"),
               str(CASES / changed), "--pending", "/dev/null"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_same_abstract_passes():
    code, output = run("released.lef")
    assert code == 0, output
    assert "ABSTRACT PASS pds_slice" in output


def test_implant_shapes_are_noted_only():
    code, output = run("implant_changed.lef")
    assert code == 0, output
    assert "note: implant layer LVTN" in output
    assert "note: implant layer RVTN" in output


def test_moved_pin_fails():
    code, output = run("pin_moved.lef")
    assert code == 1, output
    assert "FAIL  pins: 2 pins, 1 differ: dec_valid" in output


def test_changed_wire_fails():
    code, output = run("wire_changed.lef")
    assert code == 1, output
    assert "FAIL  obstruction M5" in output


def test_missing_macro_cannot_run():
    code, output = run("no_macro.lef")
    assert code == 2, output
    assert "cannot run" in output
