"""Tile power of several layout stages side by side, by unit and by class, from their units.csv."""

import csv
import sys

CLASSES = ["clock_network", "flop_clock_pin", "flop_data", "combinational", "leakage"]


def main(arguments):
    stages = []
    for argument in arguments:
        name, _, folder = argument.partition("=")
        with open(f"{folder}/units.csv") as handle:
            rows = {row["unit"]: row for row in csv.DictReader(handle)}
        if "total" not in rows:
            sys.exit(f"{folder}/units.csv: no total row")
        stages.append((name, rows))
    if not stages:
        sys.exit("no stage given")

    width = max(16, *(len(name) + 2 for name, _ in stages))
    print(f"{'mW':22s}" + "".join(f"{name:>{width}s}" for name, _ in stages))
    for unit in stages[0][1]:
        if unit == "total":
            continue
        print(f"{unit:22s}" + "".join(f"{float(rows[unit]['total_mw']):{width}.4f}" for _, rows in stages))
    print()
    for key in CLASSES:
        print(f"{key:22s}" + "".join(f"{float(rows['total'][f'{key}_mw']):{width}.4f}" for _, rows in stages))
    print(f"{'total':22s}" + "".join(f"{float(rows['total']['total_mw']):{width}.4f}" for _, rows in stages))
    print(f"{'cells':22s}" + "".join(f"{int(rows['total']['cells']):{width}d}" for _, rows in stages))


if __name__ == "__main__":
    main(sys.argv[1:])
