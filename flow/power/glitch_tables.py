import csv
import sys
from collections import defaultdict

UNITS = ["sample_chain", "tap_control", "sample_store", "branch_precompute", "forward_acs",
         "metric_store", "tail_store", "backward_acs", "llr_unit", "llr_scale", "reversal_buffer",
         "llr_chain", "tile_sequencer", "mlse_tile", "scan_enable", "clock_gates", "clock_tree", "spares"]


def read(path, delimiter=","):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter=delimiter))


def power(path):
    return {row["instance"]: sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            for row in read(path, "\t")}


def main(mapping_file, pins_file, nets_file, timed_folder, settled_folder, window_ns, zero_file):
    unit = {row["instance"]: row["unit"] for row in read(mapping_file)}
    driver_unit = {}
    for row in read(pins_file, "\t"):
        if row["direction"] == "output" and row["net"] and row["instance"] in unit:
            driver_unit[row["net"]] = unit[row["instance"]]
    # The settled changes of the timed run stand for a run without delays only
    # where they equal that run's transitions on every net.
    nets = read(nets_file)
    zero = {row["net"]: int(row["timed_toggles"]) for row in read(zero_file)}
    differing = [row["net"] for row in nets if zero.get(row["net"]) != int(row["settled_toggles"])]
    print(f"NETS {len(nets)}, settled changes differ from the run without delays on {len(differing)}")
    # A net counts to the unit of the cell that drives it.
    toggles = defaultdict(lambda: [0, 0, 0])
    for row in nets:
        name = driver_unit.get(row["net"], "ports")
        toggles[name][0] += 1
        toggles[name][1] += int(row["timed_toggles"])
        toggles[name][2] += int(row["settled_toggles"])
    timed = power(f"{timed_folder}/instances.tsv")
    settled = power(f"{settled_folder}/instances.tsv")
    by_unit = defaultdict(lambda: [0.0, 0.0])
    for name, value in timed.items():
        if unit.get(name):
            by_unit[unit[name]][0] += value
            by_unit[unit[name]][1] += settled[name]

    cycles = float(window_ns)
    with open(f"{timed_folder}/../glitch.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["unit", "nets", "timed_toggles_per_cycle", "settled_toggles_per_cycle", "extra_percent",
                      "settled_mw", "timed_mw", "glitch_mw"])
        rows = UNITS + ["ports"]
        for name in rows + ["total"]:
            if name == "total":
                nets, high, low = (sum(toggles[key][index] for key in rows) for index in range(3))
                with_delays, without = (sum(by_unit[key][index] for key in rows) for index in range(2))
            else:
                nets, high, low = toggles[name]
                with_delays, without = by_unit[name]
            extra = (high / low - 1) * 100 if low else 0.0
            out.writerow([name, nets, f"{high / cycles:.2f}", f"{low / cycles:.2f}", f"{extra:.1f}",
                          f"{without * 1e3:.4f}", f"{with_delays * 1e3:.4f}", f"{(with_delays - without) * 1e3:.4f}"])
            print(f"GLITCH {name:18s} {nets:6d} {high / cycles:9.2f} {low / cycles:9.2f} {extra:7.1f}% "
                  f"{without * 1e3:8.4f} {with_delays * 1e3:8.4f} {(with_delays - without) * 1e3:+8.4f}")
    if differing:
        print(f"FAIL settled changes differ from the run without delays, first on {differing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:8]))
