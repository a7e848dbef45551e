import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_scan"
LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]


def run(tmp_path, level, netlist, block=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_scan.py"), level, "--netlist", str(CASES / netlist),
               "--out", str(tmp_path), "--pending", "/dev/null"]
    command += ["--block-netlist", str(CASES / block)] if block else []
    for name in LIBERTY:
        command += ["--liberty", str(LIB / name)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.mark.parametrize("level, netlist, block", [("pds_slice", "good_slice.v", None), ("pds", "good_top.v", "good_slice.v")])
def test_good_chains_shift(tmp_path, level, netlist, block):
    code, output = run(tmp_path, level, netlist, block)
    assert code == 0, output
    assert output.splitlines()[-1].startswith(f"SCAN PASS {level}")


@pytest.mark.parametrize("netlist, unknown", [("bad_enable.v", False), ("bad_gate.v", True)])
def test_chain_that_does_not_shift_fails(tmp_path, netlist, unknown):
    # A flop whose scan enable is tied low, and a clock gate whose test enable
    # is tied low: both chains look whole to the trace, and only the
    # simulation shows them.
    code, output = run(tmp_path, "pds_slice", netlist)
    assert code == 1, output
    assert "PASS  trace:" in output
    assert "FAIL  shift:" in output and "scan_in[0] to scan_out[0]" in output
    assert ("200 unknown" in output) == unknown


def test_spare_flops_on_no_chain_pass(tmp_path):
    code, output = run(tmp_path, "pds_slice", "spare_slice.v")
    assert code == 0, output
    assert "PASS  stitched: 3 scan flops on the chains, 0 on no chain; 2 spare flops by name" in output


@pytest.mark.parametrize("netlist, text", [
    ("bad_unstitched.v", "1 on no chain (loose_flop); 2 spare flops by name"),
    ("bad_spare_on_chain.v", "2 spare flops by name, 1 of them on a chain (spare_s_r0c0_sdfh_2)"),
])
def test_flop_off_its_place_fails(tmp_path, netlist, text):
    code, output = run(tmp_path, "pds_slice", netlist)
    assert code == 1, output
    assert "PASS  shift:" in output
    assert "FAIL  stitched:" in output and text in output


def test_slice_fault_fails_the_top(tmp_path):
    code, output = run(tmp_path, "pds", "good_top.v", "bad_enable.v")
    assert code == 1, output
    assert "FAIL  shift:" in output


def test_broken_chain_fails(tmp_path):
    code, output = run(tmp_path, "pds_slice", "bad_break.v")
    assert code == 1, output
    assert "FAIL  trace:" in output and "ends at net q0" in output


def test_simulator_that_cannot_run_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "check_scan.py"), "pds_slice", "--netlist", str(CASES / "good_slice.v"),
               "--out", str(tmp_path), "--pending", "/dev/null", "--simulator", "false"]
    for name in LIBERTY:
        command += ["--liberty", str(LIB / name)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2, result.stdout
