#!/usr/bin/env python3
import sys

import pytest


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def pytest_collectreport(self, report):
        if report.failed:
            self.failed += 1

    def pytest_runtest_logreport(self, report):
        if report.when == "call" and report.passed:
            self.passed += 1
        elif report.failed:
            self.failed += 1


def main():
    tally = Tally()
    code = pytest.main(["-q", "-p", "no:cacheprovider", *(sys.argv[1:] or ["tests"])], plugins=[tally])

    # No test at all is a failure too, since nothing was checked.
    if tally.passed + tally.failed == 0:
        tally.failed += 1
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if code != 0 or tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
