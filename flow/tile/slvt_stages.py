import os
import re
import sys
from collections import Counter, defaultdict

UNITS = ["sample_chain", "tap_control", "sample_store", "branch_precompute", "forward_acs",
         "metric_store", "tail_store", "backward_acs", "llr_unit", "llr_scale", "reversal_buffer",
         "llr_chain", "tile_sequencer", "mlse_tile", "scan_enable", "clock_tree"]
KINDS = ["logic", "timing_repair", "design_repair", "port_buffer", "hold_buffer", "clock_tree", "register"]
PORT_UNITS = [(r"sample_out_", "sample_chain"), (r"llr_out_", "llr_chain"), (r"overrun$", "tile_sequencer")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def plain(name):
    return name.replace("\\", "")


def slvt(master):
    return master.endswith("_SL")


# CELL KINDS BY NAME
# The layout tool names the cells that each of its steps adds, so a cell's
# name tells the step that made it. A cell of the netlist keeps its name when
# it is resized, and stays logic.
def kind(name, master):
    if REGISTER.match(master):
        return "register"
    for pattern, label in ((r"clkbuf|clkload", "clock_tree"), (r"hold\d", "hold_buffer"),
                           (r"(input|output)\d", "port_buffer"), (r"(load_slew|max_length|wire|fanout)\d", "design_repair"),
                           (r"(rebuffer|remap|split|clone|gate_clone)\d", "timing_repair")):
        if re.match(pattern, name):
            return label
    return "logic"


def output_pins(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs


def read_def(path):
    cells = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if not PHYSICAL.match(words[2]):
                    cells[plain(words[1])] = words[2]
            elif section == "NETS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    head = statement.split()
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                    nets.append((plain(head[1]), [(plain(inst), pin) for inst, pin in connections]))
                    statement = ""
    if not cells:
        sys.exit(f"SLVT TRACE FAIL: {path} lists no cells")
    return cells, nets


def named_unit(name):
    match = re.match(r"u_([a-z_]+?)[.\[]", name)
    if match:
        return match.group(1)
    if re.match(r"scale_\d+$", name):
        return "llr_scale"
    if name.startswith("reset_q"):
        return "mlse_tile"
    return None


# UNITS
# As in the power tables: a named cell keeps its unit, and every other cell
# takes the unit of the registers that drive it when they are of one unit,
# else of the registers and ports that it reaches.
def units_of(cells, nets, outputs):
    driver = {}
    loads = defaultdict(list)
    for net, connections in nets:
        for inst, pin in connections:
            if inst == "PIN":
                if re.match(r"(sample_out_|llr_out_|overrun|scan_out)", pin):
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
            elif inst in cells:
                if pin in outputs[cells[inst]]:
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
    out_nets = defaultdict(list)
    in_nets = defaultdict(list)
    for net, connections in nets:
        for inst, pin in connections:
            if inst in cells:
                (out_nets if pin in outputs[cells[inst]] else in_nets)[inst].append((pin, net))

    unit = {}
    for name, master in cells.items():
        if kind(name, master) == "clock_tree":
            unit[name] = "clock_tree"
        elif named_unit(name):
            unit[name] = named_unit(name)

    sys.setrecursionlimit(200000)
    fanin_memo = {}

    def fanin(name):
        if name in fanin_memo:
            return fanin_memo[name]
        fanin_memo[name] = (frozenset(), frozenset())
        units, sources = set(), set()
        for pin, net in in_nets[name]:
            source = driver.get(net)
            if source is None:
                continue
            if source[0] == "PIN":
                sources.add(source[1])
            elif REGISTER.match(cells[source[0]]):
                units.add(unit.get(source[0]))
            elif unit.get(source[0]) != "clock_tree":
                more_units, more_sources = fanin(source[0])
                units |= more_units
                sources |= more_sources
        fanin_memo[name] = (frozenset(units), frozenset(sources))
        return fanin_memo[name]

    fanout_memo = {}

    def fanout(name):
        if name in fanout_memo:
            return fanout_memo[name]
        fanout_memo[name] = Counter()
        counts = Counter()
        for pin, net in out_nets[name]:
            for load, load_pin in loads[net]:
                if load == "PIN":
                    for pattern, port_unit in PORT_UNITS:
                        if re.match(pattern, load_pin):
                            counts[port_unit] += 1
                elif REGISTER.match(cells[load]) and load_pin in ("D", "SI", "ENA"):
                    counts[named_unit(load)] += 1
                elif not REGISTER.match(cells[load]) and unit.get(load) != "clock_tree":
                    counts.update(fanout(load))
        fanout_memo[name] = counts
        return counts

    for name in cells:
        if name in unit:
            continue
        units, sources = fanin(name)
        reached = fanout(name)
        if len(units) == 1:
            unit[name] = next(iter(units))
        elif len(reached) == 1:
            unit[name] = next(iter(reached))
        elif not units and sources and sources <= {"scan_en"}:
            unit[name] = "scan_enable"
        elif reached:
            unit[name] = reached.most_common(1)[0][0]
        elif units:
            unit[name] = sorted(u for u in units if u)[0]
        else:
            unit[name] = "mlse_tile"
    return unit


def netlist_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", line)
            if match and not PHYSICAL.match(match.group(1)):
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"SLVT TRACE FAIL: {path} holds no cells of the kit")
    return cells


def row(label, values, width=9):
    return f"{label:<22}" + "".join(f"{value:>{width}}" for value in values)


def main(report, netlist, *def_files):
    outputs = output_pins(os.environ["CELL_LEFS"].split())
    stages = {"synthesis": (netlist_cells(netlist), None)}
    for path in def_files:
        stage = os.path.basename(path)[:-len(".def")]
        if stage in stages:
            stage = os.path.join(os.path.basename(os.path.dirname(path)), stage)
        stages[stage] = read_def(path)

    out = open(report, "w")

    # BY STAGE
    # Each stage's cells against the stage before: cells it turned from LVT
    # into SLVT or back, and SLVT cells that it added or removed.
    out.write("SLVT cells at each stage's output (tap, fill and decap cells left out)\n")
    out.write(row("stage", ["cells", "SLVT", "share", "to_SLVT", "to_LVT", "added", "removed"]) + "\n")
    previous = None
    for stage, (cells, _) in stages.items():
        count = sum(slvt(master) for master in cells.values())
        to_slvt = to_lvt = added = removed = 0
        if previous is not None:
            for name, master in cells.items():
                if name not in previous:
                    added += slvt(master)
                elif slvt(master) and not slvt(previous[name]):
                    to_slvt += 1
                elif not slvt(master) and slvt(previous[name]):
                    to_lvt += 1
            removed = sum(slvt(master) for name, master in previous.items() if name not in cells)
        out.write(row(stage, [len(cells), count, f"{100.0 * count / len(cells):.1f}%", to_slvt, to_lvt, added, removed]) + "\n")
        previous = cells

    # BY KIND
    out.write("\nSLVT cells by kind (kind from the name that the adding step gives)\n")
    out.write(row("stage", KINDS, 15) + "\n")
    for stage, (cells, _) in stages.items():
        counts = Counter(kind(name, master) for name, master in cells.items() if slvt(master))
        totals = Counter(kind(name, master) for name, master in cells.items())
        out.write(row(stage, [f"{counts[k]}/{totals[k]}" for k in KINDS], 15) + "\n")

    # BY UNIT
    out.write("\nSLVT cells by unit (SLVT/cells)\n")
    names = list(stages)
    shown = [names[1]] + [name for name in names[2:-1] if name in ("2_place_global", "4_cts", "5_1_route_global")] + [names[-1]]
    out.write(row("unit", shown, 17) + "\n")
    unit_tables = {}
    for stage in shown:
        cells, nets = stages[stage]
        unit = units_of(cells, nets, outputs)
        slvt_count = Counter(unit[name] for name, master in cells.items() if slvt(master))
        all_count = Counter(unit[name] for name in cells)
        unit_tables[stage] = (slvt_count, all_count)
    for name in UNITS:
        out.write(row(name, [f"{unit_tables[s][0][name]}/{unit_tables[s][1][name]}" for s in shown], 17) + "\n")

    # FINAL SLVT CELLS
    cells, nets = stages[names[-1]]
    unit = units_of(cells, nets, outputs)
    with open(report.replace(".txt", ".cells.tsv"), "w") as table:
        table.write("instance\tmaster\tkind\tunit\tstage\n")
        for name, master in sorted(cells.items()):
            if not slvt(master):
                continue
            first = next(stage for stage, (stage_cells, _) in stages.items()
                         if name in stage_cells and stage_cells[name] == master)
            table.write(f"{name}\t{master}\t{kind(name, master)}\t{unit[name]}\t{first}\n")
    out.close()
    print(open(report).read())


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: slvt_stages.py REPORT NETLIST DEF...")
    main(*sys.argv[1:])
