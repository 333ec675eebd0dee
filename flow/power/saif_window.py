"""Net activity of instances over a window, from one or two SAIF files of runs that stopped at two times."""

import argparse
import collections
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_saif(path):
    text = open(path).read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"{path}: no TIMESCALE or DURATION")
    tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]

    # INSTANCE NESTING
    # A net's record is taken whole, so every other parenthesis opens or
    # closes one level, named where it is an INSTANCE.
    scopes = collections.defaultdict(dict)
    levels = []
    record = re.compile(r"\(INSTANCE\s+(\S+)|\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)[^\n]*?\(TC\s+(\d+)\)\)|[()]")
    for token in record.finditer(text):
        if token.group(1) is not None:
            levels.append(token.group(1).replace("\\", ""))
        elif token.group(2) is not None:
            scope = ".".join(name for name in levels if name)
            scopes[scope][token.group(2).replace("\\", "")] = (int(token.group(4)), int(token.group(5)))
        elif token.group(0) == "(":
            levels.append("")
        elif levels:
            levels.pop()
    return int(duration.group(1)), tick_ns, scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", action="append", required=True, help="instance path, as in mlse_tb.dut.gen_tile[0].u_tile")
    parser.add_argument("--output", action="append", required=True, help="table of the scope in the same place")
    parser.add_argument("--start", help="SAIF of the run that stopped at the window's start")
    parser.add_argument("--end", required=True, help="SAIF of the run that stopped at the window's end")
    options = parser.parse_args()
    if len(options.scope) != len(options.output):
        sys.exit("give one output for each scope")

    end_time, tick_ns, end_scopes = read_saif(options.end)
    start_time, start_scopes = 0, {}
    if options.start:
        start_time, start_tick, start_scopes = read_saif(options.start)
        if start_tick != tick_ns:
            sys.exit("the two files differ in time unit")
    window = end_time - start_time
    if window <= 0:
        sys.exit(f"empty window: {start_time} to {end_time}")

    for scope, output in zip(options.scope, options.output):
        end_nets = end_scopes.get(scope)
        if not end_nets:
            sys.exit(f"{options.end}: no net under {scope}")
        start_nets = start_scopes.get(scope, {}) if options.start else {}
        if options.start and set(start_nets) != set(end_nets):
            sys.exit(f"the two files differ in the nets of {scope}")

        # A net counts from its first value in both files alike, so the first
        # transition from the file's assumed 0 cancels in the difference.
        with open(output, "w") as table:
            table.write(f"# window_ns {start_time * tick_ns:.3f} {end_time * tick_ns:.3f}\n")
            for name in sorted(end_nets):
                high, toggles = end_nets[name]
                if name in start_nets:
                    high -= start_nets[name][0]
                    toggles -= start_nets[name][1]
                table.write(f"{name} {toggles / (window * tick_ns):.6g} {high / window:.6g}\n")
        print(f"{output}: {len(end_nets)} nets, window {window * tick_ns:.3f} ns")


if __name__ == "__main__":
    main()
