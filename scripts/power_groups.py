#!/usr/bin/env python3
"""Power of a sign-off run's instance table by group, in mW."""
import argparse
import csv
import re
import sys

GROUPS = ["registers", "clock tree", "hold buffers", "repair and port buffers", "other logic"]


def group(instance, cell):
    if re.match(r"^(SDF|DFF|ASYNC)", cell):
        return "registers"
    if cell.startswith("ICG") or re.match(r"^(clkbuf_|clkload|clock_|test_enable_buffer)", instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(BUF|INV|HB)", cell) and not instance.startswith("_"):
        return "repair and port buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    power = {name: 0.0 for name in GROUPS}
    counts = {name: 0 for name in GROUPS}
    macros = 0.0
    rows = 0
    with open(args.table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows += 1
            cell = row["cell"]
            if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
                continue
            watts = float(row["total_w"])
            if cell.startswith("fakeram"):
                macros += watts
                continue
            name = group(row["instance"], cell)
            power[name] += watts * 1e3
            counts[name] += 1
    if rows == 0:
        print("FAIL no instance in the table")
        return 1
    for name in GROUPS:
        print(f"{name:<24} {counts[name]:>7} cells {power[name]:8.2f} mW")
    print(f"{'standard cells':<24} {sum(counts.values()):>7} cells {sum(power.values()):8.2f} mW")
    print(f"{'SRAM pins (in the table)':<24} {'':>13} {macros * 1e3:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
