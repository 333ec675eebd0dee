"""Tile power of several layout stages or layouts side by side, by unit and by class, from their units.csv."""

import argparse
import csv
import sys

CLASSES = ["clock_network", "flop_clock_pin", "flop_data", "combinational", "leakage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("columns", nargs="+", help="NAME=FOLDER, a folder holding units.csv")
    parser.add_argument("--difference", action="store_true", help="add the last column less the first")
    options = parser.parse_args()

    columns = []
    for argument in options.columns:
        name, _, folder = argument.partition("=")
        with open(f"{folder}/units.csv") as handle:
            rows = {row["unit"]: row for row in csv.DictReader(handle)}
        if "total" not in rows:
            sys.exit(f"{folder}/units.csv: no total row")
        columns.append((name, rows))
    units = [unit for unit in columns[0][1] if unit != "total"]
    for name, rows in columns[1:]:
        if set(rows) != set(columns[0][1]):
            sys.exit(f"{name}: its units differ from those of {columns[0][0]}")

    width = max(16, *(len(name) + 2 for name, _ in columns))
    header = [name for name, _ in columns] + (["difference"] if options.difference else [])

    def line(label, values):
        if options.difference:
            values = values + [values[-1] - values[0]]
        print(f"{label:22s}" + "".join(f"{value:{width}.4f}" for value in values))

    print(f"{'mW':22s}" + "".join(f"{name:>{width}s}" for name in header))
    for unit in units:
        line(unit, [float(rows[unit]["total_mw"]) for _, rows in columns])
    print()
    for key in CLASSES:
        line(key, [float(rows["total"][f"{key}_mw"]) for _, rows in columns])
    line("total", [float(rows["total"]["total_mw"]) for _, rows in columns])
    print(f"{'cells':22s}" + "".join(f"{int(rows['total']['cells']):{width}d}" for _, rows in columns))


if __name__ == "__main__":
    main()
