#!/usr/bin/env python3
# Power report against an earlier release

import argparse
import re
import sys


def fail(message):
    print(f"power_compare: FAIL {message}", flush=True)
    sys.exit(1)


# Read the tables of one power report
# Each table is a heading line followed by rows whose last figure is the one compared. A row that does not
# parse ends the table, and a report without any of the three tables or the total with allowance fails.
def read_report(path):
    lines = open(path).read().splitlines()
    tables = {"unit": {}, "clock network": {}, "ungated": {}}
    total = None
    current = None
    for line in lines:
        if line.startswith("unit ") and "cells" in line:
            current = "unit"
            continue
        if line.startswith("clock network ") and "cells" in line:
            current = "clock network"
            continue
        if line.startswith("Registers behind no clock gate"):
            current = "ungated-heading"
            continue
        if current == "ungated-heading":
            current = "ungated"
            continue
        match = re.match(r"total with allowance\s+([\d.]+)$", line)
        if match:
            total = float(match.group(1))
            current = None
            continue
        if current is None:
            continue
        if current == "ungated":
            match = re.match(r"(.+?)\s+(clk|pclk)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)$", line)
            if not match:
                current = None
                continue
            key = f"{match.group(1).strip()} ({match.group(2)})"
            tables["ungated"][key] = (int(match.group(4)), float(match.group(6)))
            continue
        match = re.match(r"(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(?:\s+[\d.]+%)?$", line)
        if not match:
            current = None
            continue
        tables[current][match.group(1).strip()] = (int(match.group(2)), float(match.group(6)))
    for name, table in tables.items():
        if not table:
            fail(f"{path} has no {name} table")
    if total is None:
        fail(f"{path} has no total with allowance")
    return tables, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", default="1.1")
    parser.add_argument("--after-name", default="1.2")
    arguments = parser.parse_args()
    before, before_total = read_report(arguments.before)
    after, after_total = read_report(arguments.after)
    old, new = arguments.before_name, arguments.after_name

    out = [f"Written by scripts/power_compare.py from {arguments.before} ({old}) and {arguments.after} ({new})", ""]
    for name, heading, count in (("unit", "unit", "cells"), ("clock network", "clock network", "cells"),
                                 ("ungated", "registers behind no clock gate", "flops")):
        out.append(f"{heading:24s} {count + ' ' + old:>12s} {count + ' ' + new:>12s} {'mW ' + old:>9s} "
                   f"{'mW ' + new:>9s} {'change':>8s}")
        keys = list(before[name]) + [key for key in after[name] if key not in before[name]]
        for key in keys:
            old_count, old_mw = before[name].get(key, (0, 0.0))
            new_count, new_mw = after[name].get(key, (0, 0.0))
            out.append(f"{key:24s} {old_count:12d} {new_count:12d} {old_mw:9.3f} {new_mw:9.3f} "
                       f"{new_mw - old_mw:+8.3f}")
        out.append("")
    out.append(f"{'total with allowance':24s} {'':12s} {'':12s} {before_total:9.3f} {after_total:9.3f} "
               f"{after_total - before_total:+8.3f}")
    print("\n".join(out))


main()
