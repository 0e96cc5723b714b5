#!/usr/bin/env python3
"""Group the failing endpoints that path_classes.tcl lists by class, worst path of each first."""

import csv
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py PATHS.tsv")
    with open(sys.argv[1], newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    columns = ["class", "slack_ps", "start", "end", "levels", "cell_ps", "wire_ps", "skew_ps"]
    if rows and list(rows[0].keys()) != columns:
        sys.exit(f"{sys.argv[1]}: unexpected columns {list(rows[0].keys())}")

    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)

    total = sum(min(0.0, float(row["slack_ps"])) for row in rows)
    failing = sum(1 for row in rows if float(row["slack_ps"]) < 0.0)
    print(f"{len(rows)} endpoints listed, {failing} of them failing, TNS {total:.1f} ps")
    print(f"{'class':<15} {'ends':>5} {'TNS':>9} {'worst':>7} {'levels':>6} {'cell':>6} {'wire':>6} "
          f"{'skew':>6}  worst path")
    ordered = sorted(classes.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1]))
    for name, members in ordered:
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        tns = sum(min(0.0, float(row["slack_ps"])) for row in members)
        print(f"{name:<15} {len(members):>5} {tns:>9.1f} {float(worst['slack_ps']):>7.1f} "
              f"{worst['levels']:>6} {float(worst['cell_ps']):>6.1f} {float(worst['wire_ps']):>6.1f} "
              f"{float(worst['skew_ps']):>6.1f}  {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()
