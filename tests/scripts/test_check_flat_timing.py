import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_flat_timing"
LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIB / "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib", LIB / "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"]


def script(name, *words):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, words), "--pending", "/dev/null"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def flat(out, top="top", block="slice", *corners):
    words = ["--top-views", CASES / top, "--block-views", CASES / block, "--sdc", CASES / "top.sdc", "--out", out]
    for path in LIBERTY:
        words += ["--liberty", path]
    return script("check_flat_timing.py", *words, *(["--corners", *corners] if corners else []))


def test_good_views_pass_both_corners(tmp_path):
    code, output = flat(tmp_path)
    assert code == 0, output
    for item in ("SS/setup/clk_core", "SS/hold/clk_core", "FF/setup/clk_core", "FF/hold/clk_core"):
        assert f"PASS  {item}:" in output
    code, output = script("check_skew.py", "--flat", tmp_path)
    assert code == 0, output
    assert output.splitlines()[-1].startswith("SKEW PASS pds")


def test_slow_net_inside_a_slice_fails_setup(tmp_path):
    # The slow net is in the slice's parasitics alone, so this also shows that
    # they are read for each instance.
    code, output = flat(tmp_path, "top", "slice_slow", "SS")
    assert code == 1, output
    assert "FAIL  SS/setup/clk_core:" in output
    assert "u_slice0/r1/D" in output


def test_late_clock_inside_a_slice_fails_skew(tmp_path):
    flat(tmp_path, "top", "slice_skewed", "SS")
    code, output = script("check_skew.py", "--flat", tmp_path, "--corners", "SS")
    assert code == 1, output
    assert "FAIL  SS/clk_core:" in output


def test_placed_top_is_timed_with_ideal_clocks_and_skew_cannot_pass(tmp_path):
    code, output = flat(tmp_path, "top_placed", "slice", "SS")
    assert code == 0, output
    assert "clocks ideal" in output and "estimates" in output
    code, output = script("check_skew.py", "--flat", tmp_path, "--corners", "SS")
    assert code == 2, output


@pytest.mark.parametrize("top, block", [("top", "no_such"), ("slice", "slice")])
def test_missing_or_wrong_views_cannot_pass(tmp_path, top, block):
    code, output = flat(tmp_path, top, block, "SS")
    assert code == 2, output
    assert "FAIL  run:" in output
