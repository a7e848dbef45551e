import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_reset_unknown"


def run(tmp_path, stand_in, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_reset_unknown.py"), "--files", "rtl/pds_pkg.sv",
               str(CASES / stand_in), "--models", "--out", str(tmp_path), "--pending", "/dev/null", *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_reset_outputs_pass(tmp_path):
    code, output = run(tmp_path, "good_stub.sv")
    assert code == 0, output
    assert output.splitlines()[-1].startswith("RESET UNKNOWN PASS pds")


def test_unreset_decision_valid_fails(tmp_path):
    code, output = run(tmp_path, "bad_unreset.sv")
    assert code == 1, output
    assert "FAIL  unknown:" in output and "dec_valid=x" in output


def test_simulator_that_cannot_run_fails(tmp_path):
    code, output = run(tmp_path, "good_stub.sv", "--simulator", "false")
    assert code == 2, output
