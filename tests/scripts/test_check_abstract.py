import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_abstract"


def run(changed, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_abstract.py"), str(CASES / "released.lef"),
               str(CASES / changed), "--pending", "/dev/null", *options]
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


def test_wire_inside_pin_band_is_counted_only():
    code, output = run("wire_changed.lef", "--pin-band", "0.7")
    assert code == 0, output
    assert "PASS  obstruction M5: area above the 0.7 um pin band as released" in output
    assert "note: M5 in the pin band: 1 shapes, released 1, not judged" in output


def test_wire_above_pin_band_fails():
    code, output = run("wire_changed.lef", "--pin-band", "0.5")
    assert code == 1, output
    assert "FAIL  obstruction M5: area above the 0.5 um pin band differs from the release" in output


def test_layers_without_pins_still_compare_exactly():
    code, output = run("released.lef", "--pin-band", "0.5")
    assert code == 0, output
    assert "PASS  obstruction M4: 1 shapes, released 1" in output
