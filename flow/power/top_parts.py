"""Power of the top's own cells by part, from its routed netlist and a table of power per instance."""

import argparse
import collections
import re
import sys

PARTS = ["input stage", "output stage", "reset distribution", "overrun", "trunk and clock tree",
         "chain hops", "scan and ties", "other"]
# Nets that a tile's output drives, counted on the tile instance. The power
# check leaves them out of the macro's figure.
TILE_NETS = ["chain hop wires", "wires from the last tile"]

REGISTER_PARTS = [
    (r"(input_|tag_|tile_count_q|beat_count_q|u_input_gate|u_tag_gate)", "input stage"),
    (r"output_", "output stage"),
    (r"reset_", "reset distribution"),
    (r"overrun_q", "overrun"),
]

PORT_PARTS = [
    (r"in_", "input stage"),
    (r"out_", "output stage"),
    (r"rst_n", "reset distribution"),
    (r"err_overrun", "overrun"),
    (r"scan_", "scan and ties"),
]


def lef_directions(paths):
    directions = {}
    cell = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                directions[cell, pin] = words[1].lower()
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(2)
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M):
        ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            nets = nets.strip("{} \n")
            pins[pin] = [net.strip().lstrip("\\") for net in nets.split(",") if net.strip() and "'" not in net]
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def part_of_name(name, table):
    for pattern, part in table:
        if re.match(pattern, name):
            return part
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True,
                        help="power per instance in W: the power check's table, or report_power -instances")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    directions = lef_directions(options.lef)
    ports, instances = read_netlist(options.netlist)

    # CONNECTIVITY
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                sys.exit(f"no direction for {cell} {pin}")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_tile(name):
        return instances[name][0] == "mlse_tile"

    def is_register(name):
        return re.match(r"(SDF|DFF|DHL|DLL)", instances[name][0]) is not None

    # CLOCK NETWORK
    # Buffers, inverters and clock gates reached from the clock port through
    # clock pins and buffer inputs.
    clock = set()
    frontier = ["clk"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            through = re.match(r"(BUF|INV|CKINV|HB)", cell) or (cell.startswith("ICG") and pin == "CLK")
            if through and name not in clock:
                clock.add(name)
                frontier += [net for out_pin, nets in instances[name][1].items()
                             if directions[cell, out_pin] == "output" for net in nets]

    # ENDS OF EACH COMBINATIONAL CELL
    # Forward to register and tile inputs and output ports, backward to
    # register and tile outputs, input ports and ties.
    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if directions[cell, pin] == "output" for net in nets]

    def inputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if directions[cell, pin] != "output" for net in nets]

    def ends_forward(name):
        seen, found, stack = {name}, set(), list(outputs(name))
        while stack:
            net = stack.pop()
            if net in ports and ports[net] == "output":
                found.add(("port", net))
            for load, pin in loads.get(net, []):
                if is_tile(load):
                    found.add(("tile", load, pin))
                elif is_register(load) or load in clock:
                    found.add(("register", load))
                elif load not in seen:
                    seen.add(load)
                    stack += outputs(load)
        return found

    def ends_backward(name):
        seen, found, stack = {name}, set(), list(inputs(name))
        while stack:
            net = stack.pop()
            if net in ports and ports[net] == "input":
                found.add(("port", net))
            if net not in drivers:
                continue
            driver, pin = drivers[net]
            if is_tile(driver):
                found.add(("tile", driver, pin))
            elif is_register(driver) or driver in clock or instances[driver][0].startswith("TIE"):
                found.add(("register", driver))
            elif driver not in seen:
                seen.add(driver)
                stack += inputs(driver)
        return found

    def end_part(end):
        if end[0] == "port":
            return part_of_name(end[1], PORT_PARTS) or "other"
        if end[0] == "tile":
            pin = end[2]
            if pin.startswith(("sample_", "llr_")):
                return "chain"
            if pin == "rst_n":
                return "reset distribution"
            if pin == "overrun":
                return "overrun"
            if pin.startswith("scan_") or pin == "tile_index":
                return "scan and ties"
            return "other"
        name = end[1]
        if instances[name][0].startswith("TIE"):
            return "scan and ties"
        return part_of_name(name, REGISTER_PARTS) or "other"

    def classify(name):
        cell = instances[name][0]
        if name in clock:
            return "trunk and clock tree"
        if cell.startswith("TIE"):
            return "scan and ties"
        if is_register(name):
            return part_of_name(name, REGISTER_PARTS) or "other"
        starts = {end_part(end) for end in ends_backward(name)}
        ends = {end_part(end) for end in ends_forward(name)}
        if starts and starts <= {"reset distribution"}:
            return "reset distribution"
        if "chain" in starts and "chain" in ends:
            return "chain hops"
        for part in ("output stage", "overrun", "input stage", "scan and ties"):
            if part in ends:
                return part
        for part in ("input stage", "output stage", "overrun", "scan and ties"):
            if part in starts:
                return part
        return "other"

    # POWER BY PART
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    last_tile = max(int(re.search(r"\[(\d+)\]", name).group(1)) for name in instances if is_tile(name))
    for line in open(options.power):
        words = line.split()
        if len(words) == 6 and words[0] != "instance":
            name, values = words[0], words[2:6]
        elif len(words) == 5 and re.match(r"[0-9.]+e[-+]\d+$", words[0]):
            name, values = words[4], words[0:4]
        else:
            continue
        name = name.replace("\\", "")
        if name not in instances:
            sys.exit(f"{name}: not in the netlist")
        cell = instances[name][0]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if is_tile(name):
            index = int(re.search(r"\[(\d+)\]", name).group(1))
            part = TILE_NETS[1] if index == last_tile else TILE_NETS[0]
        else:
            part = classify(name)
        for column in range(4):
            totals[part][column] += float(values[column])
        totals[part][4] += 1

    with open(options.output, "w") as table:
        table.write("part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for part in PARTS:
            values = totals[part]
            table.write(f"{part}\t{values[4]}\t" + "\t".join(f"{value * 1e3:.4f}" for value in values[:4]) + "\n")
        total = [sum(totals[part][column] for part in PARTS) for column in range(4)]
        table.write(f"top's own\t{sum(totals[part][4] for part in PARTS)}\t" + "\t".join(f"{value * 1e3:.4f}" for value in total) + "\n")
        for part in TILE_NETS:
            values = totals[part]
            table.write(f"{part}\t{values[4]}\t" + "\t".join(f"{value * 1e3:.4f}" for value in values[:4]) + "\n")
    print(f"{options.output}: top's own {sum(total[:3]) * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
