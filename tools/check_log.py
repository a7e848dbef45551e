#!/usr/bin/env python3
"""Fails on the log messages by which the tools report a constraint that matches nothing."""

import re
import sys

PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),   # laypnr: a query in the SDC found nothing
    re.compile(r"\[WARNING STA-0471\]"),               # laypnr: an exception left with an empty list
    re.compile(r"\[SDC-002\]"),                        # gatesyn: an SDC command failed or named nothing
]


def main():
    faults = []
    for path in sys.argv[1:]:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if any(pattern.search(line) for pattern in PATTERNS):
                    faults.append(f"{path}:{number}: {line.rstrip()}")
    for fault in faults[:40]:
        print(fault)
    if faults:
        print(f"{len(faults)} constraint messages: a constraint matches nothing or cannot run")
        return 1
    print(f"no unmatched constraint in {len(sys.argv) - 1} logs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
