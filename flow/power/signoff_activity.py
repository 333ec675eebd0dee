"""Net activity table from the power check's own pin activity, so that the same power script can run on it."""

import argparse
import re
import sys

from top_parts import read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="the power check's activity.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--window-ns", type=float, required=True, help="the run's length, for the table's header")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    pins = {}
    for line in open(options.activity):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)) / 1e9, float(match.group(3)))
    if not pins:
        sys.exit(f"{options.activity}: no activity")

    # Every pin of a net carries the net's activity, so any one of them serves.
    ports, instances = read_netlist(options.netlist)
    nets = {name: pins[name] for name in ports if name in pins}
    for name, (cell, connections) in instances.items():
        for pin, connected in connections.items():
            if len(connected) == 1 and f"{name}.{pin}" in pins:
                nets.setdefault(connected[0], pins[f"{name}.{pin}"])
                continue
            # A bus pin lists its nets from the highest bit down.
            for index, net in enumerate(reversed(connected)):
                if f"{name}.{pin}[{index}]" in pins:
                    nets.setdefault(net, pins[f"{name}.{pin}[{index}]"])

    with open(options.output, "w") as table:
        table.write(f"# window_ns 0.000 {options.window_ns:.3f}\n")
        for name in sorted(nets):
            density, duty = nets[name]
            table.write(f"{name} {density:.6g} {duty:.6g}\n")
    print(f"{options.output}: {len(nets)} nets")


if __name__ == "__main__":
    main()
