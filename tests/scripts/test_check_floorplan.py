import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(level, layout, settings=None, pending="no_pending"):
    settings = settings or ("settings_slice.tcl" if level == "pds_slice" else "settings_top.tcl")
    command = [sys.executable, str(SCRIPT), level, "--def", str(CASES / layout), "--settings", str(CASES / settings),
               "--package", str(CASES / "package.sv"), "--lef", str(CASES / "cells.lef"),
               "--netlist", str(CASES / "synth_slice.v"), "--pending", str(CASES / pending)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.mark.parametrize("level, layout", [("pds_slice", "good_slice.def"), ("pds", "good_top.def")])
def test_good_layout_passes(level, layout):
    code, output = run(level, layout)
    assert code == 0, output
    assert "FAIL" not in output
    assert output.splitlines()[-1].startswith(f"FLOORPLAN PASS {level}")


@pytest.mark.parametrize("level, layout, check", [
    ("pds_slice", "bad_utilization.def", "utilization"),
    ("pds_slice", "near_utilization.def", "utilization"),
    ("pds_slice", "bad_keep_out.def", "macros/keep_out"),
    ("pds_slice", "bad_orientation.def", "macros/orientation"),
    ("pds_slice", "bad_pin_side.def", "pins/sides"),
    ("pds_slice", "bad_clock_pin.def", "pins/clock"),
    ("pds_slice", "bad_layers.def", "layers/signals"),
    ("pds_slice", "bad_chain_long.def", "chains/length"),
    ("pds_slice", "bad_chain_count.def", "chains/count"),
    ("pds_slice", "bad_chain_end.def", "chains/synchronizers"),
    ("pds_slice", "bad_unstitched.def", "chains/stitched"),
    ("pds", "bad_top_orientation.def", "macros/orientation"),
    ("pds", "bad_top_channel.def", "channels"),
    ("pds", "bad_top_pins.def", "pins/sides"),
    ("pds", "bad_top_chain_clock.def", "chains/clocks"),
])
def test_bad_layout_fails(level, layout, check):
    code, output = run(level, layout)
    assert code == 1, output
    assert f"FAIL  {check}:" in output
    assert output.splitlines()[-1].startswith(f"FLOORPLAN FAIL {level}")


def test_spare_flops_on_no_chain_pass():
    code, output = run("pds_slice", "good_spares.def")
    assert code == 0, output
    assert "PASS  chains/stitched: 0 scan flops on no chain; 2 spare flops by name" in output


def test_unstitched_flop_beside_spares_fails():
    code, output = run("pds_slice", "bad_unstitched_spares.def")
    assert code == 1, output
    assert "FAIL  chains/stitched: 1 scan flops on no chain (u_stage.loose_reg); 2 spare flops by name" in output


def test_bad_settings_fail():
    code, output = run("pds_slice", "good_slice.def", "bad_settings_clock_layers.tcl")
    assert code == 1, output
    assert "FAIL  settings/clock_layers:" in output


def test_missing_layout_cannot_pass():
    code, output = run("pds_slice", "no_such_layout.def")
    assert code == 2, output
    assert "FAIL  run:" in output


def test_pending_row_leaves_item_open():
    code, output = run("pds", "bad_top_channel.def", pending="pending_channels")
    assert code == 0, output
    assert "OPEN  channels:" in output
    assert output.splitlines()[-1].startswith("FLOORPLAN OPEN pds")


def test_pending_row_without_failure_fails():
    code, output = run("pds", "good_top.def", pending="pending_channels")
    assert code == 1, output
    assert "FAIL  pending:" in output
