import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_slvt"


def run(netlist):
    command = [sys.executable, str(ROOT / "scripts" / "check_slvt.py"), "pds_slice", "--netlist", str(CASES / netlist),
               "--pending", "/dev/null"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_share_within_limit_passes():
    code, output = run("good.v")
    assert code == 0, output
    assert "PASS  slvt_share: 30.0% of 10 cells" in output


def test_share_over_limit_fails():
    code, output = run("bad.v")
    assert code == 1, output
    assert "FAIL  slvt_share: 40.0%" in output


def test_missing_netlist_cannot_pass():
    code, output = run("no_such.v")
    assert code == 2, output
