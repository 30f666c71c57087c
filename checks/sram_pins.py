#!/usr/bin/env python3
"""Worst transition at the SRAM inputs of a layout against the limit of the flow's views."""
import argparse
import csv
import sys
from pathlib import Path

CLOCK_GROUPS = {"clk0", "clk1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CSV files written by flow/sram_pins.tcl, one a corner")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    args = parser.parse_args()
    failures = 0
    rows = 0
    for report in args.reports:
        lines = [line for line in Path(report).read_text().splitlines() if line and not line.startswith("#")]
        for row in csv.DictReader(lines):
            rows += 1
            worst = float(row["worst_ns"])
            if row["group"] in CLOCK_GROUPS:
                verdict = "NOTE"
                detail = "clock pin, held by the clock tree"
            elif worst <= args.limit:
                verdict = "PASS"
                detail = f"limit {args.limit:.3f} ns"
            else:
                verdict = "FAIL"
                detail = f"over the limit of {args.limit:.3f} ns"
                failures += 1
            print(f"{verdict}  {row['corner']:13s} {row['macro']:15s} {row['group']:7s} {worst:7.3f} ns "
                  f"at {row['worst_pin']} from {row['driver']}, {detail}")
    if rows == 0:
        print("FAIL  no SRAM pins in the reports")
        sys.exit(1)
    print(f"{failures} pin groups over the limit")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
