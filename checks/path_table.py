import argparse
import difflib
import re
import sys

COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
NUMBER = re.compile(r"-?\d+\.\d+|\d+")


class ReportError(Exception):
    pass


# REPORT
def read_report(path):
    """Launch and capture sections of the first path in a report, as lists of
    rows, with the summary lines."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.lstrip().startswith("Fanout")), None)
    if header is None:
        raise ReportError(f"{path}: no path table")
    ends = {name: header.index(name) + len(name) for name in COLUMNS}
    start = next((line.split(":", 1)[1].split(" (")[0].strip() for line in lines if line.startswith("Startpoint:")), "")
    end = next((line.split(":", 1)[1].split(" (")[0].strip() for line in lines if line.startswith("Endpoint:")), "")

    sections = {"launch": [], "capture": []}
    summary = {}
    section = None
    for line in lines[lines.index(header) + 2:]:
        if line.startswith("---") or not line.strip():
            continue
        description = line[ends["Time"]:].strip()
        values = {}
        for match in NUMBER.finditer(line[:ends["Time"] + 1]):
            column = min(COLUMNS, key=lambda name: abs(ends[name] - match.end()))
            values[column] = float(match.group())
        if description.startswith("clock ") and description.endswith("edge)"):
            section = "launch" if section is None else "capture"
        if description in ("data arrival time", "data required time"):
            summary.setdefault(description, values.get("Time"))
            if description == "data required time" and section == "capture":
                section = "done"
            continue
        if description.startswith("slack"):
            summary["slack"] = values.get("Time")
            break
        if section not in sections:
            continue
        row = {"description": description, **values}
        pin = re.match(r"([\^v]) (\S+)(?: \((.*)\))?$", description)
        if pin:
            row["edge"], row["pin"], row["cell"] = pin.group(1), pin.group(2), pin.group(3) or ""
        elif description.endswith("(net)"):
            row["net"] = description[:-len("(net)")].strip()
        sections[section].append(row)
    if "slack" not in summary or not sections["launch"]:
        raise ReportError(f"{path}: the path table has no slack line")
    return {"start": start, "end": end, "summary": summary, **sections}


def stages(rows):
    """One stage a cell: the wire into its input pin, its delay to the output
    pin, the output's slew and the load on the net it drives. An input pin
    line carries no fanout. A pin without a partner (the endpoint, a port)
    and lines that are no pin (latency, uncertainty, setup) stand alone."""
    result = []
    pending = None

    def alone(row):
        return {"name": row["pin"], "key": row["pin"], "cell": row["cell"], "edge": row["edge"],
                "wire": row.get("Delay"), "delay": None, "slew": row.get("Slew"), "load": None,
                "arrival": row.get("Time")}

    for row in rows:
        if "net" in row:
            if result and result[-1].get("load") is not None and "net" not in result[-1]:
                result[-1]["net"] = row["net"]
            continue
        if "pin" not in row:
            if pending:
                result.append(alone(pending))
                pending = None
            result.append({"name": row["description"], "key": row["description"], "cell": "", "edge": "",
                           "wire": None, "delay": row.get("Delay"), "slew": None, "load": None,
                           "arrival": row.get("Time")})
            continue
        if "Fanout" not in row:
            if pending:
                result.append(alone(pending))
            pending = row
            continue
        instance, _, port = row["pin"].rpartition("/")
        name = row["pin"]
        wire = None
        if pending and instance and pending["pin"].rpartition("/")[0] == instance:
            name = f"{pending['pin']} > {port}"
            wire = pending.get("Delay")
        elif pending:
            result.append(alone(pending))
        pending = None
        result.append({"name": name, "key": name, "cell": row["cell"], "edge": row["edge"], "wire": wire,
                       "delay": row.get("Delay"), "slew": row.get("Slew"), "load": row.get("Cap"),
                       "arrival": row.get("Time")})
    if pending:
        result.append(alone(pending))
    return result


# TABLES
def simple_table(title, heads, rows):
    """rst simple table under a table directive, one line a row."""
    widths = [max(len(str(row[index])) for row in [heads] + rows) for index in range(len(heads))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", border, line(heads), border] + [line(row) for row in rows] + [border])


def short_cell(name):
    return name.replace("_ASAP7_75t_", "_")


def cell(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def pair_table(title, before, after, labels):
    """The stages of one section in both layouts, matched by pin in path
    order. Stages on one side only (a clock branch to another register)
    stand where they fall."""
    heads = ["Pin", "Cell"]
    for label in labels:
        heads += [f"{label} wire", "cell", "slew", "load", "arrival"]
    heads.append("Change")
    rows = []
    matcher = difflib.SequenceMatcher(None, [stage["key"] for stage in before], [stage["key"] for stage in after],
                                      autojunk=False)
    for kind, first, last, other_first, other_last in matcher.get_opcodes():
        if kind == "equal":
            for stage, other in zip(before[first:last], after[other_first:other_last]):
                rows.append(row_cells(stage, other))
            continue
        for stage in before[first:last]:
            rows.append(row_cells(stage, None))
        for stage in after[other_first:other_last]:
            rows.append(row_cells(None, stage))
    return simple_table(title, heads, rows)


def stage_name(stage):
    name = stage["name"]
    if stage.get("edge"):
        name = f"{name} {stage['edge']}"
    return name


def row_cells(before, after):
    shown = before or after
    cells = [stage_name(shown), short_cell(shown.get("cell", ""))]
    for stage in (before, after):
        if stage is None:
            cells += ["", "", "", "", "absent"]
        else:
            cells += [cell(stage["wire"]), cell(stage["delay"]), cell(stage["slew"]),
                      cell(stage["load"], 2), cell(stage["arrival"])]
    change = ""
    if before and after:
        total_before = (before["wire"] or 0) + (before["delay"] or 0)
        total_after = (after["wire"] or 0) + (after["delay"] or 0)
        if abs(total_after - total_before) >= 0.05:
            change = f"{total_after - total_before:+.1f}"
    cells.append(change)
    return cells


def read_facts(path):
    """Rows of a net comparison by net name."""
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("census")]
    if not lines:
        raise ReportError(f"{path}: no net comparison")
    header = lines[0]
    return {row[0]: dict(zip(header, row)) for row in lines[1:] if len(row) == len(header)}


def changes_table(title, before, after, facts, labels, threshold):
    """Stages whose wire and cell delay changed by the threshold or more, with
    the net that each drives in both layouts."""
    after_by_name = {stage["key"]: stage for stage in after}
    heads = ["Stage", "Change", "Load, fF", "Net driven", "Net", f"{labels[0]}, fF", f"{labels[1]}, fF",
             f"Wires {labels[0]}, um", f"Wires {labels[1]}, um"]
    rows = []
    total = 0.0
    for stage in before:
        other = after_by_name.get(stage["key"])
        if other is None:
            continue
        change = ((other["wire"] or 0) + (other["delay"] or 0)) - ((stage["wire"] or 0) + (stage["delay"] or 0))
        total += change
        if abs(change) < threshold:
            continue
        fact = facts.get(stage.get("net", ""), {})
        load = ""
        if stage.get("load") is not None and other.get("load") is not None:
            load = f"{stage['load']:.2f} to {other['load']:.2f}"
        rows.append([stage_name(stage), f"{change:+.1f}", load, stage.get("net", ""), fact.get("fate", ""),
                     fact.get("cap_before_fF", ""), fact.get("cap_after_fF", ""),
                     fact.get("wires_before_um", ""), fact.get("wires_after_um", "")])
    rows.append(["all stages", f"{total:+.1f}", "", "", "", "", "", "", ""])
    return simple_table(title, heads, rows)


def summary_table(title, reports, labels):
    rows = []

    def figures(report):
        launch = report["launch"]
        capture = report["capture"]
        start = next((index for index, row in enumerate(launch)
                      if row.get("pin", "").rpartition("/")[0] and report["start"].startswith(row["pin"].rpartition("/")[0])
                      and row["pin"].rpartition("/")[2] in ("CLK", "CK", "GCLK")), None)
        launch_clock = launch[start]["Time"] if start is not None else launch[0].get("Time", 0.0)
        arrival = report["summary"]["data arrival time"]
        edge = capture[0].get("Time", 0.0)
        capture_clock = None
        adjust = 0.0
        for row in capture:
            if row.get("description") in ("clock uncertainty", "clock reconvergence pessimism"):
                adjust += row.get("Delay") or 0.0
            if row.get("pin", "").rpartition("/")[2] in ("CLK", "CK"):
                capture_clock = row["Time"] - adjust - edge
        extra = {row["description"]: row.get("Delay") for row in capture if "pin" not in row and "net" not in row}
        return {
            "launch clock at the register": launch_clock,
            "data path": arrival - launch_clock,
            "data arrival": arrival,
            "capture clock at the capturing or reference register": capture_clock,
            "clock reconvergence pessimism": extra.get("clock reconvergence pessimism"),
            "library setup time": extra.get("library setup time"),
            "output external delay": extra.get("output external delay"),
            "data required": report["summary"]["data required time"],
            "slack": report["summary"]["slack"],
        }

    values = [figures(report) for report in reports]
    for name in values[0]:
        row = [name] + [cell(value[name]) for value in values]
        if all(value[name] is not None for value in values):
            row.append(f"{values[-1][name] - values[0][name]:+.1f}")
        else:
            row.append("")
        if all(value[name] is None for value in values):
            continue
        rows.append(row)
    return simple_table(title, ["Figure", *labels, "Change"], rows)


# PIN AND NET LISTS
def data_pins(report):
    """Pins and edges of the data path, from the launching register's clock pin on."""
    launch = report["launch"]
    first = None
    for index, row in enumerate(launch):
        if "pin" in row and row["pin"].rpartition("/")[2] in ("CLK", "CK") and \
                report["start"].startswith(row["pin"].rpartition("/")[0]):
            first = index
    if first is None:
        first = next(index for index, row in enumerate(launch) if "pin" in row)
    return [(row["pin"], row["edge"]) for row in launch[first:] if "pin" in row]


def path_nets(report):
    nets = []
    for section in ("launch", "capture"):
        for row in report[section]:
            if "net" in row and row["net"] not in nets:
                nets.append(row["net"])
    return nets


def main():
    parser = argparse.ArgumentParser(description="Stage tables of one timing path in two layouts")
    parser.add_argument("reports", nargs="+", help="one report, or two of the same path")
    parser.add_argument("--labels", nargs=2, default=["1.2", "1.3"])
    parser.add_argument("--title", default="")
    parser.add_argument("--pins", help="write the data path's pins and edges of the first report")
    parser.add_argument("--nets", help="write the nets of the first report's data and clock paths")
    parser.add_argument("--strip", default="", help="prefix taken off net names, such as a tile's instance path")
    parser.add_argument("--changes", metavar="TSV", help="only the stages that changed, with the net comparison")
    parser.add_argument("--threshold", type=float, default=0.3, help="least change of a stage listed, in ps")
    arguments = parser.parse_args()

    try:
        reports = [read_report(path) for path in arguments.reports]
    except ReportError as error:
        print(f"PATH TABLE FAIL: {error}", file=sys.stderr)
        return 1

    if arguments.pins:
        with open(arguments.pins, "w") as handle:
            for pin, edge in data_pins(reports[0]):
                handle.write(f"{pin} {edge}\n")
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for net in path_nets(reports[0]):
                if net.startswith(arguments.strip):
                    handle.write(net[len(arguments.strip):] + "\n")
    if len(reports) == 2:
        first, second = reports
        if first["start"] != second["start"] or first["end"] != second["end"]:
            print(f"PATH TABLE FAIL: the reports time different paths ({first['start']} to {first['end']}, "
                  f"{second['start']} to {second['end']})", file=sys.stderr)
            return 1
        title = arguments.title or f"{first['start']} to {first['end']}"
        if arguments.changes:
            try:
                facts = read_facts(arguments.changes)
            except ReportError as error:
                print(f"PATH TABLE FAIL: {error}", file=sys.stderr)
                return 1
            for section in ("launch", "capture"):
                print(changes_table(f"{title}, {section} stages that changed", stages(first[section]),
                                    stages(second[section]), facts, arguments.labels, arguments.threshold))
                print()
            return 0
        print(summary_table(f"{title}, summary", reports, arguments.labels))
        print()
        print(pair_table(f"{title}, launch clock and data", stages(first["launch"]), stages(second["launch"]),
                         arguments.labels))
        print()
        print(pair_table(f"{title}, capture clock", stages(first["capture"]), stages(second["capture"]),
                         arguments.labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
