import os
import re
from pathlib import Path

STAGES = ("eco", "final", "route", "cts", "place", "gplace")
ROUTED_STAGES = ("eco", "final", "route")
TREE_STAGES = ("eco", "final", "route", "cts")


class CannotRun(Exception):
    pass


def read_pending(path):
    if not Path(path).is_file():
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def some(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def latest(level, suffix, root="build"):
    """The file of the latest finished layout stage of a level, and that stage.
    A stage counts as finished once its database is there, since make removes
    the database of a stage that failed but not the DEF beside it."""
    for stage in STAGES:
        path = Path(root) / level / stage / f"{level}.{suffix}"
        if path.is_file() and path.with_suffix(".odb").is_file():
            return path, stage
    raise CannotRun(f"no layout stage of {level} under {root} has a .{suffix}")


def stage_of(path):
    """The stage folder a layout file stands in, if it is one of the flow's."""
    stage = Path(path).resolve().parent.name
    return stage if stage in STAGES else "unknown"


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def kit_lefs():
    lef = platform() / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] \
        + [lef / "fakeregfile_128x64.lef", lef / "fakeregfile_64x64.lef"]


class Report:
    """PASS and FAIL lines of one check at one scope. A failed item that the
    pending list names under CHECK/SCOPE/ITEM is reported OPEN instead."""

    def __init__(self, check, scope, pending_path):
        self.check, self.scope = check, scope
        self.prefix = f"{check}/{scope}/"
        self.pending = {key for key in read_pending(pending_path) if key.startswith(self.prefix)}
        self.failures, self.open, self.failed_names = 0, 0, set()

    def item(self, name, passed, text):
        listed = self.prefix + name in self.pending
        print(f"{'PASS' if passed else 'OPEN' if listed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed_names.add(name)
            self.open += listed
            self.failures += not listed

    def note(self, text):
        print(f"note: {text}")

    def finish(self, title, tail=""):
        stale = sorted(key for key in self.pending if key[len(self.prefix):] not in self.failed_names)
        if stale:
            self.item("pending", False, f"{len(stale)} pending rows under which nothing fails: {some(stale)}")
        verdict = "FAIL" if self.failures else "OPEN" if self.open else "PASS"
        print(f"{title} {verdict} {self.scope}{tail}: {self.failures} failed, {self.open} open")
        return 1 if self.failures else 0


def run(title, scope, body):
    """Runs a check's body; anything it cannot read or run fails the check."""
    try:
        return body()
    except (CannotRun, OSError, KeyError, ValueError, TypeError, AttributeError, IndexError, ZeroDivisionError) as error:
        kind = "cannot run" if isinstance(error, CannotRun) else type(error).__name__
        print(f"FAIL  run: {kind}: {error}")
        print(f"{title} FAIL {scope}")
        return 2


# SPARE CELLS
# A spare is known by its name alone (spare_<level>_<group>_<cell>_<n>).
SPARE_NAME = re.compile(r"spare_([st])_(r\d+c\d+)_([a-z][a-z0-9]*)_(\d+)")


def spare_name(name):
    """Level letter, group, cell and number of a spare's instance name, or None."""
    match = SPARE_NAME.fullmatch(name)
    return match.groups() if match else None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None

