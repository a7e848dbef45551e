import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_views"
UNTIMED = ["--untimed", "spare=not used by the block"]


def views(folder, *extra):
    words = ["blk", "--verilog", folder / "blk.v", "--lef", folder / "blk.lef", "--def", folder / "blk.def",
             "--liberty", *(folder / f"blk_{corner}.lib" for corner in ("SS", "TT", "FF")), *extra, "--pending", "/dev/null"]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_views.py"), *map(str, words)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def changed(tmp_path, name, old, new):
    folder = tmp_path / "views"
    shutil.copytree(CASES, folder)
    path = folder / name
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))
    return folder


def test_good_views_pass():
    code, output = views(CASES, *UNTIMED)
    assert code == 0, output
    for item in ("ports/lef", "outline", "ports/SS", "arcs/FF", "corner_order"):
        assert f"PASS  {item}:" in output
    assert output.splitlines()[-1] == "VIEWS PASS blk: 0 failed, 0 open"


def test_unlisted_port_without_arc_fails():
    code, output = views(CASES)
    assert code == 1
    assert "FAIL  arcs/SS: 1 ports without a timing arc and not listed (spare)" in output


def test_missing_lef_pin_fails(tmp_path):
    folder = changed(tmp_path, "blk.lef", "  PIN b[1]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END b[1]\n", "")
    code, output = views(folder, *UNTIMED)
    assert code == 1
    assert "FAIL  ports/lef: 1 ports missing (b[1])" in output


def test_liberty_direction_fails(tmp_path):
    folder = changed(tmp_path, "blk_TT.lib", 'pin("spare") {\n      direction : input;', 'pin("spare") {\n      direction : output;')
    code, output = views(folder, *UNTIMED)
    assert code == 1
    assert "FAIL  ports/TT: 1 with another direction (spare)" in output


def test_lef_size_off_the_die_fails(tmp_path):
    folder = changed(tmp_path, "blk.lef", "SIZE 10.8 BY 5.4", "SIZE 10.8 BY 5.6")
    code, output = views(folder, *UNTIMED)
    assert code == 1
    assert "FAIL  outline:" in output


def test_fast_view_with_slow_delays_fails(tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(CASES, folder)
    shutil.copy(CASES / "blk_SS.lib", folder / "blk_FF.lib")
    code, output = views(folder, *UNTIMED)
    assert code == 1
    assert "FAIL  corner_order: 1 pins with a delay not falling from SS to TT to FF (y)" in output


def test_untimed_without_reason_cannot_run():
    code, output = views(CASES, "--untimed", "spare=")
    assert code == 2
    assert "FAIL  run: cannot run: --untimed spare= gives no reason" in output


def test_untimed_of_unknown_port_cannot_run():
    code, output = views(CASES, "--untimed", "b[3:2]=no such bits")
    assert code == 2
    assert "names no port or bus" in output


def test_unclosed_liberty_group_cannot_run(tmp_path):
    folder = changed(tmp_path, "blk_SS.lib", "  }\n}\n", "  }\n")
    code, output = views(folder, *UNTIMED)
    assert code == 2
    assert "never closed" in output
