"""Table of the operating points: tile and macro power by class, spread of the tiles, and energy per symbol."""

import argparse
import os
import sys

GROUPS = ["Clock", "Sequential", "Combinational"]
TILES = 16
SYMBOLS_PER_BEAT = 16


def read_groups(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS + ["Macro", "Pad", "Total"]:
            try:
                values[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                continue
    missing = [group for group in GROUPS + ["Macro", "Total"] if group not in values]
    if missing:
        sys.exit(f"{path}: no row for {', '.join(missing)}")
    return values


def read_valid_duty(path):
    for line in open(path):
        words = line.split()
        if words[0] == "in_valid":
            return float(words[2])
    sys.exit(f"{path}: no in_valid")


def classes(groups):
    """Clock, sequential, combinational (each with its leakage), leakage and total in mW."""
    values = [groups[group][3] * 1e3 for group in GROUPS]
    leakage = sum(groups[group][2] for group in GROUPS) * 1e3
    return values + [leakage, sum(values)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--point", action="append", required=True, help="NAME=FOLDER, with tiles/N/groups.txt and top/")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    header = ["point", "beats_per_56", "gsym_per_s"]
    header += [f"tile0_{name}_mw" for name in ("clock", "sequential", "combinational", "leakage", "total")]
    header += ["tile0_pj_per_symbol", "tile0_port_load_mw", "tiles_flat_mw", "tiles_port_load_mw",
               "tile_min_mw", "tile_min_index", "tile_max_mw", "tile_max_index"]
    header += [f"top_{name}_mw" for name in ("clock", "sequential", "combinational", "leakage", "total")]
    header += ["tile_output_nets_mw"]
    header += [f"macro_{name}_mw" for name in ("clock", "sequential", "combinational", "leakage", "total")]
    header += ["macro_pj_per_symbol", "macro_flat_mw", "macro_flat_pj_per_symbol", "macro_flat_wired_mw"]
    rows = []
    for item in options.point:
        name, folder = item.split("=", 1)
        tiles = {}
        port_load = {}
        for index in range(TILES):
            path = os.path.join(folder, "tiles", str(index), "groups.txt")
            if os.path.exists(path):
                tiles[index] = classes(read_groups(path))
                unloaded = classes(read_groups(path.replace("groups.txt", "groups_unloaded.txt")))
                port_load[index] = tiles[index][4] - unloaded[4]
        if 0 not in tiles:
            sys.exit(f"{folder}: no tile 0")
        top_groups = read_groups(os.path.join(folder, "top", "groups.txt"))
        top = classes(top_groups)
        tile_nets = top_groups["Macro"][3] * 1e3
        duty = read_valid_duty(os.path.join(folder, "top", "activity.txt"))
        symbols_per_ns = duty * SYMBOLS_PER_BEAT

        # The power check's basis: sixteen times tile 0 and the top's own cells.
        macro = [TILES * tiles[0][column] + top[column] for column in range(5)]
        energy = (lambda power: power / symbols_per_ns if symbols_per_ns > 0 else float("nan"))
        row = [name, f"{duty * 56:.2f}", f"{symbols_per_ns:.3f}"]
        row += [f"{value:.4f}" for value in tiles[0]] + [f"{energy(tiles[0][4] * TILES):.3f}", f"{port_load[0]:.4f}"]
        if len(tiles) == TILES:
            totals = {index: values[4] for index, values in tiles.items()}
            low = min(totals, key=totals.get)
            high = max(totals, key=totals.get)
            flat = sum(totals.values())
            flat_port_load = sum(port_load.values())
            row += [f"{flat:.3f}", f"{flat_port_load:.3f}", f"{totals[low]:.4f}", str(low), f"{totals[high]:.4f}", str(high)]
        else:
            flat = None
            row += ["", "", "", "", "", ""]
        row += [f"{value:.4f}" for value in top] + [f"{tile_nets:.4f}"]
        row += [f"{value:.3f}" for value in macro] + [f"{energy(macro[4]):.3f}"]
        # Flat and wired: every tile from its own activity, without the port
        # load of its SDC, and with the top's nets that the tiles drive.
        if flat is not None:
            row += [f"{flat + top[4]:.3f}", f"{energy(flat + top[4]):.3f}", f"{flat - flat_port_load + top[4] + tile_nets:.3f}"]
        else:
            row += ["", "", ""]
        rows.append(row)

    with open(options.output, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"{options.output}: {len(rows)} points")


if __name__ == "__main__":
    main()
