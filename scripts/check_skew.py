#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_common import CannotRun, Report, run

LIMIT_PS = 100.0


def spread(arrivals):
    low = min(arrivals, key=arrivals.get)
    high = max(arrivals, key=arrivals.get)
    return arrivals[high] - arrivals[low], low, high


def main():
    parser = argparse.ArgumentParser(description="Flat clk_core skew at every register and register file of the top "
                                                 "and the slices, from the flat timing run.")
    parser.add_argument("--flat", default="build/checks/flat", help="output folder of check_flat_timing.py")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--top", default="pds")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_skew", args.top, args.pending)

    def body():
        for corner in args.corners:
            figures = Path(args.flat) / f"{corner}.txt"
            if not figures.is_file() or "clocks propagated" not in figures.read_text():
                raise CannotRun(f"{figures} is missing or was timed with ideal clocks, since a level has no clock tree yet")

            # Each pin's arrival is taken midway between early and late, so the
            # derates of a shared trunk do not count as skew.
            groups = {"top registers": {}, "slice registers": {}, "register files": {}}
            for line in (Path(args.flat) / f"{corner}.arrivals").read_text().splitlines():
                pin, master, early, late = line.split()
                group = "register files" if master.startswith("fakeregfile") else \
                    "slice registers" if pin.count("/") > 1 else "top registers"
                groups[group][pin] = (float(early) + float(late)) / 2
            every = {pin: time for arrivals in groups.values() for pin, time in arrivals.items()}
            if not groups["slice registers"] or not groups["top registers"]:
                raise CannotRun(f"the {corner} arrivals lack the top's or the slices' registers")
            skew, low, high = spread(every)
            parts = "; ".join(f"{name} {min(arrivals.values()):.1f} to {max(arrivals.values()):.1f}"
                              for name, arrivals in groups.items() if arrivals)
            report.item(f"{corner}/clk_core", skew <= LIMIT_PS,
                        f"{skew:.1f} ps over {len(every)} clock pins ({LIMIT_PS:g} at most), earliest {every[low]:.1f} ps "
                        f"at {low}, latest {every[high]:.1f} ps at {high}; {parts}")
        return report.finish("SKEW")

    return run("SKEW", args.top, body)


if __name__ == "__main__":
    sys.exit(main())
