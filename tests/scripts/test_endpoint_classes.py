import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "endpoint_classes.py"
GOOD = ROOT / "tests" / "cases" / "endpoint_classes" / "slice.json"


def classify(level, *paths):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", level, *map(str, paths)], capture_output=True,
                            text=True, cwd=ROOT)
    return result.returncode, result.stdout, result.stderr


def table(output):
    rows = {}
    for line in output.splitlines():
        words = line.split("  ")
        words = [word.strip() for word in words if word.strip()]
        if len(words) > 1:
            rows[words[0]] = words[1:]
    return rows


def test_good_slice_run_gives_classes_depth_and_share():
    code, output, errors = classify("slice", GOOD)
    assert code == 0, errors
    rows = table(output)
    assert rows["update loop"] == ["1", "-120.0", "2 (1)", "1/0/1", "1/0/1", "0"]
    assert rows["slice ports"] == ["1", "-40.0", "1 (0)", "0/1/0", "0/1/0", "0"]
    assert rows["lookup"] == ["0", "+11.0", "1"]
    assert rows["hold (SS)"] == ["0", "+9.00 (SS)"]
    assert "SLVT share, own cells: 16.7% of 6 cells (4 R, 1 L, 1 SL)" in output


# BAD INPUTS
def broken_line(text):
    return text.replace('"corner": "SS",', '"corner": "SS",,')


def without(key):
    def edit(text):
        run = json.loads(text)
        del run[key]
        return json.dumps(run)
    return edit


def short_list(text):
    run = json.loads(text)
    run["setup"]["checks"].pop(0)
    return json.dumps(run)


@pytest.mark.parametrize("edit, message", [
    (broken_line, "Expecting"),
    (lambda text: "", "Expecting value"),
    (without("cells"), "no 'cells' section"),
    (without("clocks"), "no 'clocks' section"),
    (without("setup"), "no 'setup' path list"),
    (without("hold"), "no 'hold' path list"),
    (short_list, "1 failing setup endpoints listed, 2 counted by clock"),
])
def test_bad_run_fails_without_table(tmp_path, edit, message):
    bad = tmp_path / "bad.json"
    bad.write_text(edit(GOOD.read_text()))
    code, output, errors = classify("slice", bad)
    assert code == 2, output
    assert output == ""
    assert message in errors


def test_missing_run_fails(tmp_path):
    code, output, errors = classify("top", tmp_path / "no_such.json")
    assert code == 2 and output == ""


# TOP CLASSES
def test_top_classes():
    spec = importlib.util.spec_from_file_location("endpoint_classes", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    cases = {
        ("u_slice1/u_ctx_update.update_q[203]/QN", "u_slice1/u_ctx_update.read_q[0]/D"): "slice internal: update loop",
        ("u_slice0/u_free_list.target_q[1]/QN", "u_slice0/u_slice_in.intake_key[3]/D"): "slice internal: other slice",
        ("u_slice0/u_ack_build.tag[0]/QN", "u_slice1/u_lookup.key_q[0]/D"): "slice ports seen from the top",
        ("u_dispatch.flight_count[1][1]/QN", "u_slice2/cnt_sel[0]"): "slice ports seen from the top",
        ("cls_ready", "u_close_queue.u_close_queue_ram.u_macro/ren_in"): "ready inputs",
        ("evt_src_pdc[11]", "u_evt_in.stage_slice[0]/D"): "other top ports",
        ("u_hdr_in.stage_src_addr[18]/QN", "u_dispatch.g_bundle[0].set1_q[4]/D"): "hash",
        ("u_evt_in.stage_src_addr[25]/QN", "u_dispatch.g_bundle[0].set1_q[6]/D"): "event input",
        ("u_ack_merge.u_skid.count[2]/QN", "u_dispatch.g_entry[0].u_entry_gate.u_gate/ENA"): "dispatch",
        ("u_close_queue.write_pointer[0]/QN", "u_regs.access_rdata[19]/D"): "other top",
    }
    for (start, end), label in cases.items():
        assert module.top_class(start, end) == label, (start, end)
