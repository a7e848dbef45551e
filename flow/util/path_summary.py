#!/usr/bin/env python3
"""One-line summaries (slack, start, end, gate levels, cells by threshold) of timing reports."""

import re
import sys

PIN_LINE = re.compile(r"(\S+)/(\S+)(?:\s+->\s+\S+)?\s+\((\w+_ASAP7_75t_[A-Z]+)\)")


def summarize(text):
    """Summary of the first path in a report, or None if it has no path."""
    endpoints = [m.start() for m in re.finditer(r"^Endpoint", text, flags=re.M)]
    if len(endpoints) > 1:
        text = text[:endpoints[1]]
    start = re.search(r"Startpoint:?\s+(\S+?),?\s", text)
    end = re.search(r"Endpoint:?\s+(\S+?),?\s", text)
    slack = re.search(r"(-?\d+\.\d+)\s+slack", text) or re.search(r"slack,?\s+(-?\d+\.\d+)", text)
    instances = []
    for match in PIN_LINE.finditer(text):
        entry = (match.group(1), match.group(3))
        if entry not in instances:
            instances.append(entry)
    if not instances:
        return None
    start_name = start.group(1) if start else instances[0][0]
    end_name = end.group(1) if end else instances[-1][0]
    logic = [entry for entry in instances
             if entry[0] not in (start_name, end_name, start_name.split("/")[0], end_name.split("/")[0])]
    by_vt = {}
    for _, cell in logic:
        vt = cell.rsplit("_", 1)[1]
        by_vt[vt] = by_vt.get(vt, 0) + 1
    return {
        "start": start_name,
        "end": end_name,
        "slack": slack.group(1) if slack else "?",
        "levels": len(logic),
        "by_vt": ", ".join(f"{count} {vt}" for vt, count in sorted(by_vt.items())),
    }


def format_summary(label, summary):
    if summary is None:
        return f"{label:<12} no timed path"
    return (f"{label:<12} slack {summary['slack']} ps, {summary['levels']} levels ({summary['by_vt']})\n"
            f"{'':<12} from {summary['start']}\n"
            f"{'':<12} to   {summary['end']}")


def main():
    for path in sys.argv[1:]:
        label = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        print(format_summary(label, summarize(open(path).read())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
