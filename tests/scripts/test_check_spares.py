import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_spares"


def run(level, layout, *extra, pending="/dev/null"):
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), level, "--lef", str(CASES / "cells.lef"),
               "--pending", str(pending), *extra]
    if layout:
        command += ["--def", str(CASES / layout)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.mark.parametrize("level, layout, reach", [("pds_slice", "good_slice.def", "30"), ("pds", "good_top.def", "40")])
def test_good_spares_pass(level, layout, reach):
    code, output = run(level, layout, "--groups", "2", "--reach", reach)
    assert code == 0, output
    assert "FAIL" not in output
    assert output.splitlines()[-1].startswith(f"SPARES PASS {level}")


def test_counts_stand_beside_the_design():
    _, output = run("pds_slice", "good_slice.def", "--groups", "2")
    assert "cells: 28 standard cells without spares (7.9 um2), 40 spares (142.9%), 4.6 um2 of spares" in output
    assert "PASS  cells/sdfh: 4 SDFHx1_ASAP7_75t_R of 4 planned (2 in each of 2 groups)" in output


def test_top_flop_on_the_register_clock():
    _, output = run("pds", "good_top.def", "--groups", "2", "--reach", "40")
    assert "PASS  clocks: spare flops clocked through buffers alone: 3 from clk_core, 1 from clk_reg" in output


@pytest.mark.parametrize("layout, item, text", [
    ("bad_output.def", "outputs", "spare_s_r0c0_nand2_1 Y on spare_use"),
    ("bad_missing_group.def", "groups", "1 groups (2 planned)"),
    ("bad_missing_cell.def", "cells/inv", "r0c0 has no inv_2"),
    ("bad_master.def", "cells/nand2", "spare_s_r0c0_nand2_2 is NAND2xp5_ASAP7_75t_R"),
    ("bad_reach.def", "reach", "worst 31.1 um, u_far from group r0c1; 1 of 29 cells beyond 30 um"),
    ("bad_unfixed.def", "fixed", "not spare_s_r0c0_xor2_1 PLACED"),
    ("bad_tie.def", "ties", "spare_s_r0c1_nor2_1 B on in_a"),
    ("bad_tie_load.def", "outputs", "spare_s_r0c0_tie also reaches u_logic_1_0 A"),
    ("bad_chain.def", "chains", "spare_s_r0c0_sdfh_1 SI on scan_in[0], spare_s_r0c0_sdfh_1 QN drives scan_out[0]"),
    ("bad_clock.def", "clocks", "spare_s_r0c0_sdfh_1 CLK: u_gate (ICGx1_ASAP7_75t_R) drives it"),
    ("bad_name.def", "names", "but not spare_s_r0c0_nand3_1"),
])
def test_bad_spares_fail(layout, item, text):
    code, output = run("pds_slice", layout, "--groups", "2", "--reach", "30")
    assert code == 1, output
    line = next((line for line in output.splitlines() if line.startswith(f"FAIL  {item}:")), "")
    assert text in line, output
    assert output.splitlines()[-1].startswith("SPARES FAIL pds_slice")


def test_plan_gives_sixteen_slice_groups():
    code, output = run("pds_slice", "good_slice.def")
    assert code == 1, output
    assert "FAIL  groups: 2 groups (16 planned)" in output


def test_cells_beyond_a_shorter_reach_fail():
    code, output = run("pds_slice", "good_slice.def", "--groups", "2", "--reach", "20")
    assert code == 1, output
    assert "FAIL  reach:" in output


def test_top_spares_in_a_slice_are_misnamed():
    code, output = run("pds", "good_slice.def", "--groups", "2")
    assert code == 1, output
    assert "FAIL  names: 0 spares named spare_t_" in output


@pytest.mark.parametrize("layout", ["no_such.def", None])
def test_missing_layout_cannot_pass(layout):
    code, output = run("pds_slice", layout, "--groups", "2")
    assert code == 2, output
    assert "FAIL  run:" in output
    assert output.splitlines()[-1] == "SPARES FAIL pds_slice"


def test_pending_row_leaves_item_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_spares/pds_slice/reach  worst 31.1 um\n")
    code, output = run("pds_slice", "bad_reach.def", "--groups", "2", pending=pending)
    assert code == 0, output
    assert "OPEN  reach:" in output
    assert output.splitlines()[-1].startswith("SPARES OPEN pds_slice")
