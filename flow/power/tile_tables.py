import csv
import json
import re
import sys
from collections import Counter, defaultdict

UNITS = ["sample_chain", "tap_control", "sample_store", "branch_precompute", "forward_acs",
         "metric_store", "tail_store", "backward_acs", "llr_unit", "llr_scale", "reversal_buffer",
         "llr_chain", "tile_sequencer", "mlse_tile", "scan_enable", "clock_gates", "clock_tree", "spares"]
CLASSES = ["clock_network", "flop_clock_pin", "flop_data", "combinational", "leakage"]
PORT_UNITS = [(r"sample_out_", "sample_chain"), (r"llr_out_", "llr_chain"), (r"overrun$", "tile_sequencer")]
TOLERANCE = 0.02

# A pin counts as annotated when its activity was set, or, where the
# constraints define the clock, when it is on the clock's own net.
ANNOTATED = ("user", "clock")

REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def array_name(instance):
    """Register name with its indices folded, so that one row holds one flop array."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def named_unit(instance):
    if SPARE.match(instance):
        return "spares"
    match = re.match(r"u_([a-z_]+?)[.\[]", instance)
    if match:
        return match.group(1)
    if re.match(r"scale_\d+$", instance):
        return "llr_scale"
    if instance.startswith("reset_q"):
        return "mlse_tile"
    return None


def main(folder, report_file, signoff_table):
    cells = {row["instance"]: row for row in read_table(f"{folder}/instances.tsv")}
    clock_only = {row["instance"]: float(row["internal_w"]) for row in read_table(f"{folder}/registers_clock_only.tsv")}
    pins = defaultdict(list)
    unannotated = []
    for row in read_table(f"{folder}/pins.tsv"):
        pins[row["instance"]].append(row)
        if row["net"] and row["origin"] not in ANNOTATED and not PHYSICAL.match(cells[row["instance"]]["cell"]):
            unannotated.append(f"{row['instance']}/{row['pin']}")
    ports = read_table(f"{folder}/ports.tsv")
    failures = []
    if unannotated:
        failures.append(f"{len(unannotated)} pins without activity, first {unannotated[0]}")

    # KINDS
    # Spare cells are tied off and stay out of the clock and register
    # tables. They form a unit of their own, which holds their leakage.
    def kind(name):
        cell = cells[name]["cell"]
        if SPARE.match(name):
            return "spare"
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if PHYSICAL.match(cell):
            return "physical"
        return "logic"

    kinds = {name: kind(name) for name in cells}

    # CONNECTIONS
    driver = {}
    loads = defaultdict(list)
    for name, rows in pins.items():
        for row in rows:
            if not row["net"]:
                continue
            if row["direction"] == "output":
                driver[row["net"]] = (name, row["pin"])
            elif row["direction"] == "input":
                loads[row["net"]].append((name, row["pin"]))
    port_of_net = {}
    for port in ports:
        if port["direction"] == "INPUT":
            driver[port["net"]] = ("port", port["port"])
        else:
            loads[port["net"]].append(("port", port["port"]))
            port_of_net[port["net"]] = port["port"]

    def pin_row(name, pin):
        return next(row for row in pins[name] if row["pin"] == pin)

    def output_nets(name):
        return [row["net"] for row in pins[name] if row["direction"] == "output" and row["net"]]

    def input_nets(name):
        return [(row["pin"], row["net"]) for row in pins[name] if row["direction"] == "input" and row["net"]]

    # CLOCK NETWORK
    # From the clk port through repeaters and clock gates to the register
    # clock pins. Each sink remembers the first gate above it.
    clock_net = next(port["net"] for port in ports if port["port"] == "clk")
    clock_cells = {}
    clock_nets = {}
    sink_gate = {}
    stack = [(clock_net, None)]
    while stack:
        net, gate = stack.pop()
        clock_nets[net] = gate
        for name, pin in loads[net]:
            if name == "port":
                continue
            if kinds[name] == "register" and pin == "CLK":
                sink_gate[name] = gate
            elif kinds[name] == "clock_gate" and pin == "CLK":
                clock_cells[name] = gate
                stack += [(out, gate or name) for out in output_nets(name)]
            elif kinds[name] == "logic" and REPEATER.match(cells[name]["cell"]):
                clock_cells[name] = gate
                stack += [(out, gate) for out in output_nets(name)]
            else:
                failures.append(f"clock net {net} reaches {name}/{pin}")
    registers = [name for name in cells if kinds[name] == "register"]
    for name in registers:
        if name not in sink_gate:
            failures.append(f"register {name} is not on the clock tree")

    # UNITS
    # Named cells keep their unit. Every other cell takes the unit of the
    # registers whose outputs reach it, when those are of one unit, and else
    # the unit of the registers and ports it reaches.
    unit = {}
    rule = {}
    for name in cells:
        if kinds[name] == "physical":
            unit[name], rule[name] = None, "physical"
        elif name in clock_cells:
            if kinds[name] == "clock_gate":
                unit[name], rule[name] = "clock_gates", "clock gate"
            else:
                unit[name], rule[name] = "clock_tree", "clock tree"
        elif named_unit(name):
            unit[name], rule[name] = named_unit(name), "name"

    fanin_memo = {}

    def fanin(name):
        """Units of the registers and names of the ports that reach the cell's inputs."""
        if name in fanin_memo:
            return fanin_memo[name]
        fanin_memo[name] = (frozenset(), frozenset())
        units, sources = set(), set()
        for pin, net in input_nets(name):
            source, source_pin = driver.get(net, (None, None))
            if source is None:
                continue
            if source == "port":
                sources.add(source_pin)
            elif kinds[source] == "register":
                units.add(unit[source])
            elif kinds[source] == "logic" and source not in clock_cells:
                more_units, more_sources = fanin(source)
                units |= more_units
                sources |= more_sources
        fanin_memo[name] = (frozenset(units), frozenset(sources))
        return fanin_memo[name]

    fanout_memo = {}

    def fanout(name):
        """Endpoint counts by unit of the register data pins, gate enables and ports the cell reaches."""
        if name in fanout_memo:
            return fanout_memo[name]
        fanout_memo[name] = Counter()
        counts = Counter()
        for net in output_nets(name):
            for load, pin in loads[net]:
                if load == "port":
                    port = port_of_net[net]
                    for pattern, port_unit in PORT_UNITS:
                        if re.match(pattern, port):
                            counts[port_unit] += 1
                elif kinds[load] == "register" and pin in ("D", "SI"):
                    counts[unit[load]] += 1
                elif kinds[load] == "clock_gate" and pin == "ENA":
                    counts[named_unit(load)] += 1
                elif kinds[load] == "logic" and load not in clock_cells:
                    counts.update(fanout(load))
        fanout_memo[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    for name in cells:
        if name in unit:
            continue
        units, sources = fanin(name)
        reached = fanout(name)
        if len(units) == 1:
            unit[name], rule[name] = next(iter(units)), "driven by one unit"
        elif len(reached) == 1:
            unit[name], rule[name] = next(iter(reached)), "drives one unit"
        elif not units and sources and sources <= {"scan_en"}:
            unit[name], rule[name] = "scan_enable", "scan enable tree"
        elif reached:
            unit[name], rule[name] = reached.most_common(1)[0][0], "drives most into one unit"
        elif units:
            unit[name], rule[name] = sorted(units)[0], "driven by several units"
        else:
            unit[name], rule[name] = None, "unmapped"
            failures.append(f"cell {name} ({cells[name]['cell']}) has no unit")

    # A gate enable outside every named unit maps the cells before it to no
    # unit, and their power would drop out of every row.
    for name in cells:
        if kinds[name] != "physical" and unit[name] is None and rule[name] != "unmapped":
            failures.append(f"cell {name} ({cells[name]['cell']}) maps to no unit by rule '{rule[name]}'")

    # CLASSES
    power = {name: {key: 0.0 for key in CLASSES} for name in cells}
    for name, row in cells.items():
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        entry = power[name]
        entry["leakage"] = leakage
        if name in clock_cells:
            entry["clock_network"] = internal + switching
        elif kinds[name] == "register":
            entry["flop_clock_pin"] = clock_only[name]
            entry["flop_data"] = internal - clock_only[name] + switching
        else:
            entry["combinational"] = internal + switching

    by_unit = {name: {key: 0.0 for key in CLASSES} for name in UNITS}
    cell_count = Counter()
    for name in cells:
        if unit[name] is None:
            continue
        cell_count[unit[name]] += 1
        for key in CLASSES:
            by_unit[unit[name]][key] += power[name][key]
    total = sum(sum(row.values()) for row in by_unit.values())
    report = json.load(open(report_file))["figures"] if report_file != "-" else None
    signoff_total = report["power_mw"] * 1e-3 if report else total
    if abs(total - signoff_total) > TOLERANCE * signoff_total:
        failures.append(f"units add up to {total * 1e3:.4f} mW, sign-off's tile figure is {signoff_total * 1e3:.4f} mW")
    if signoff_table:
        signoff_cells = {row["instance"]: float(row["total_w"]) for row in read_table(signoff_table)}
        missing = set(signoff_cells) ^ set(cells)
        if missing:
            failures.append(f"{len(missing)} cells differ from sign-off's cell table, first {sorted(missing)[0]}")
        else:
            worst = max(signoff_cells, key=lambda name: abs(signoff_cells[name] - sum(power[name].values())))
            print(f"CELLS against sign-off's cell table: widest difference {abs(signoff_cells[worst] - sum(power[worst].values())):.3g} W ({worst})")

    # CLOCK GATES
    def density(name, pin):
        return float(pin_row(name, pin)["density"])

    gates = sorted(name for name in cells if kinds[name] == "clock_gate")
    behind = defaultdict(list)
    for name in registers:
        behind[sink_gate[name]].append(name)
    gate_rows = []
    for gate in gates:
        clock = density(gate, "CLK")
        gated_buffers = [name for name, above in clock_cells.items() if above == gate and name != gate]
        gate_rows.append({
            "gate": gate, "unit": named_unit(gate), "flops": len(behind[gate]), "buffers": len(gated_buffers),
            "open": density(gate, "GCLK") / clock if clock else 0.0,
            "enable_duty": float(pin_row(gate, "ENA")["duty"]),
            "gate_w": sum(power[gate].values()),
            "buffers_w": sum(sum(power[name].values()) for name in gated_buffers),
            "flop_clock_w": sum(power[name]["flop_clock_pin"] for name in behind[gate]),
        })

    # FLOPS, CLOCKED AND IDLE
    # A register's clock pin rises density/2 times a second, and its output
    # changes density(QN) times. The difference is the rate of edges at which
    # D equals Q, exact for a run without cell delays.
    leaf_share = {}
    for net, gate in clock_nets.items():
        sinks = [name for name, pin in loads[net] if name != "port" and kinds[name] == "register" and pin == "CLK"]
        source = driver.get(net, (None, None))[0]
        if sinks and source in clock_cells:
            share = sum(power[source].values()) / len([load for load in loads[net] if load[0] != "port"])
            for name in sinks:
                leaf_share[name] = share
    flop_rows = {}
    for name in registers:
        edges = density(name, "CLK") / 2
        changes = density(name, "QN")
        idle = max(edges - changes, 0.0) / edges if edges else 0.0
        flop_rows[name] = {
            "unit": unit[name], "array": array_name(name), "gate": sink_gate[name], "edges": edges,
            "idle": idle, "clock_w": power[name]["flop_clock_pin"], "leaf_w": leaf_share.get(name, 0.0),
            "sequential_w": sum(power[name].values()),
        }

    arrays = defaultdict(list)
    for name, row in flop_rows.items():
        arrays[(row["unit"], row["array"])].append(row)

    clock_network = sum(row["clock_network"] for row in by_unit.values())
    sequential = sum(sum(power[name].values()) for name in registers)
    idle_clock = sum(row["clock_w"] * row["idle"] for row in flop_rows.values())
    idle_leaf = sum(row["leaf_w"] * row["idle"] for row in flop_rows.values())

    # OUTPUT
    with open(f"{folder}/units.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["unit", "cells"] + [f"{key}_mw" for key in CLASSES] + ["total_mw"])
        for name in UNITS:
            row = by_unit[name]
            out.writerow([name, cell_count[name]] + [f"{row[key] * 1e3:.4f}" for key in CLASSES]
                         + [f"{sum(row.values()) * 1e3:.4f}"])
        out.writerow(["total", sum(cell_count.values())]
                     + [f"{sum(by_unit[name][key] for name in UNITS) * 1e3:.4f}" for key in CLASSES] + [f"{total * 1e3:.4f}"])
    with open(f"{folder}/clock_nets.txt", "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(clock_nets)))
    with open(f"{folder}/mapping.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["instance", "cell", "unit", "rule"])
        for name in sorted(cells):
            if kinds[name] != "physical":
                out.writerow([name, cells[name]["cell"], unit[name], rule[name]])
    with open(f"{folder}/gates.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["gate", "unit", "flops", "buffers", "open_fraction", "enable_duty", "gate_mw", "buffers_mw", "flop_clock_mw"])
        for row in gate_rows:
            out.writerow([row["gate"], row["unit"], row["flops"], row["buffers"], f"{row['open']:.4f}", f"{row['enable_duty']:.4f}",
                          f"{row['gate_w'] * 1e3:.5f}", f"{row['buffers_w'] * 1e3:.5f}", f"{row['flop_clock_w'] * 1e3:.5f}"])
    with open(f"{folder}/arrays.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["unit", "array", "flops", "behind_gate", "gates", "clocked_fraction", "idle_fraction",
                      "flop_clock_mw", "idle_flop_clock_mw", "idle_leaf_mw", "sequential_mw"])
        for (unit_name, array), rows in sorted(arrays.items(), key=lambda item: (UNITS.index(item[0][0]), item[0][1])):
            edges = sum(row["edges"] for row in rows)
            out.writerow([unit_name, array, len(rows), sum(1 for row in rows if row["gate"]),
                          len({row["gate"] for row in rows if row["gate"]}),
                          f"{edges / len(rows) / 1e9:.4f}",
                          f"{sum(row['edges'] * row['idle'] for row in rows) / edges if edges else 0.0:.4f}",
                          f"{sum(row['clock_w'] for row in rows) * 1e3:.5f}",
                          f"{sum(row['clock_w'] * row['idle'] for row in rows) * 1e3:.5f}",
                          f"{sum(row['leaf_w'] * row['idle'] for row in rows) * 1e3:.5f}",
                          f"{sum(row['sequential_w'] for row in rows) * 1e3:.5f}"])

    # Clock power by unit: each gate and the buffers below it count to the
    # gate's unit, the buffers above every gate to the root tree.
    with open(f"{folder}/clock_units.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["unit", "flops", "behind_gate", "root_clock", "gates", "gates_and_buffers_mw",
                      "flop_clock_gated_mw", "flop_clock_root_mw", "idle_flop_clock_mw", "idle_leaf_mw"])
        for name in UNITS[:14]:
            flops = [row for row in flop_rows.values() if row["unit"] == name]
            own_gates = [row for row in gate_rows if row["unit"] == name]
            out.writerow([name, len(flops), sum(1 for row in flops if row["gate"]), sum(1 for row in flops if not row["gate"]),
                          len(own_gates), f"{sum(row['gate_w'] + row['buffers_w'] for row in own_gates) * 1e3:.4f}",
                          f"{sum(row['clock_w'] for row in flops if row['gate']) * 1e3:.4f}",
                          f"{sum(row['clock_w'] for row in flops if not row['gate']) * 1e3:.4f}",
                          f"{sum(row['clock_w'] * row['idle'] for row in flops) * 1e3:.4f}",
                          f"{sum(row['leaf_w'] * row['idle'] for row in flops) * 1e3:.4f}"])
        root = [name for name, gate in clock_cells.items() if gate is None and kinds[name] != "clock_gate"]
        out.writerow(["root tree", "", "", "", "", f"{sum(sum(power[name].values()) for name in root) * 1e3:.4f}", "", "", "", ""])

    print(f"cells {sum(cell_count.values())}, registers {len(registers)}, clock gates {len(gates)}, "
          f"clock cells {len(clock_cells)}")
    for name in UNITS:
        row = by_unit[name]
        print(f"UNIT {name:18s} {cell_count[name]:6d} " + " ".join(f"{row[key] * 1e3:8.4f}" for key in CLASSES)
              + f" {sum(row.values()) * 1e3:8.4f}")
    print("CLASS " + " ".join(f"{key} {sum(by_unit[name][key] for name in UNITS) * 1e3:.4f}" for key in CLASSES))
    if report:
        print(f"TOTAL {total * 1e3:.4f} mW, sign-off {signoff_total * 1e3:.4f} mW, "
              f"{(total / signoff_total - 1) * 100:+.3f}%")
    else:
        print(f"TOTAL {total * 1e3:.4f} mW")
    if report:
        print(f"SIGNOFF GROUPS clock {report['clock_power_mw']:.4f}, sequential {report['sequential_power_mw']:.4f}, "
              f"combinational {report['combinational_power_mw']:.4f} mW")
    print(f"OWN GROUPS clock network {clock_network * 1e3:.4f} (with leakage "
          f"{sum(sum(power[name].values()) for name in clock_cells) * 1e3:.4f}), registers {sequential * 1e3:.4f}, "
          f"other {(total - sequential - sum(sum(power[name].values()) for name in clock_cells)) * 1e3:.4f} mW")
    for name, count in sorted(Counter(rule.values()).items()):
        print(f"RULE {name}: {count}")
    print(f"IDLE clock pin power at edges with D = Q {idle_clock * 1e3:.4f} mW, leaf share {idle_leaf * 1e3:.4f} mW, "
          f"clock plus sequential {(clock_network + sequential) * 1e3:.4f} mW")
    print(f"FLOPS behind a gate {sum(1 for name in registers if sink_gate[name])}, "
          f"on the root clock {sum(1 for name in registers if not sink_gate[name])}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None))
