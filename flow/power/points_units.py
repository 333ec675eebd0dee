"""Tile 0 by unit at each operating point, from a mapping of its cells to units and the points' power per instance."""

import argparse
import collections
import csv
import os
import sys


def read_instances(path):
    power = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            continue
        try:
            power[words[4].replace("\\", "")] = float(words[3])
        except ValueError:
            continue
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", required=True, help="instance, cell, unit, rule for every cell of the tile")
    parser.add_argument("--point", action="append", required=True, help="NAME=FOLDER, with tiles/0/instances.txt")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.mapping) as handle:
        unit_of = {row["instance"]: row["unit"] for row in csv.DictReader(handle)}
    units = list(dict.fromkeys(unit_of.values()))

    columns = []
    for item in options.point:
        name, folder = item.split("=", 1)
        power = read_instances(os.path.join(folder, "tiles", "0", "instances.txt"))
        sums = collections.Counter()
        for instance, value in power.items():
            if value == 0.0 and instance not in unit_of:
                continue
            if instance not in unit_of:
                sys.exit(f"{instance}: not in the mapping")
            sums[unit_of[instance]] += value * 1e3
        columns.append((name, sums))

    with open(options.output, "w") as table:
        table.write("unit\t" + "\t".join(f"{name}_mw" for name, _ in columns) + "\n")
        for unit in units + ["total"]:
            values = [sum(sums.values()) if unit == "total" else sums[unit] for _, sums in columns]
            table.write(unit + "\t" + "\t".join(f"{value:.4f}" for value in values) + "\n")
    print(f"{options.output}: {len(units)} units, {len(columns)} points")


if __name__ == "__main__":
    main()
