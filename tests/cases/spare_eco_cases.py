"""Write the ECO table cases of the spare check from the good spare tile into tests/cases."""

import pathlib
import re

HERE = pathlib.Path(__file__).resolve().parent
MARK = "# Written by tests/cases/spare_eco_cases.py from spares_tile_good.def"

# A small metal-only change: the sink register takes source and alpha
# through the OR-AND of group g01 with A2 left tied, buffered in group g02.
TABLE = [
    ("spare_g01_oa21", "A1", "source_q_n", "source_q, inverted"),
    ("spare_g01_oa21", "B", "alpha_q_n", "alpha_q, inverted"),
    ("spare_g01_oa21", "Y", "eco_hold", "both low"),
    ("spare_g02_buf", "A", "eco_hold", ""),
    ("spare_g02_buf", "Y", "eco_hold_buffered", ""),
    ("sink_q", "D", "eco_hold_buffered", "sink register, from alpha_q_n before"),
]


def read_nets(text):
    """The NETS section as an ordered dict of net to its (instance, pin) pairs."""
    section = text[text.index("\nNETS ") + 1:text.index("END NETS")]
    nets = {}
    for line in section.splitlines()[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(.*);\s*$", line)
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return nets


def write_layout(name, text, connections):
    """The good layout with each (instance, pin) of the connections moved to its net."""
    nets = read_nets(text)
    for instance, pin, net in connections:
        for ends in nets.values():
            if (instance, pin) in ends:
                ends.remove((instance, pin))
        nets.setdefault(net, []).append((instance, pin))
    lines = [f"NETS {len(nets)} ;"]
    for net, ends in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " ;")
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS")
    body = text[:start] + "\n".join(lines) + "\n" + text[end:]
    body = re.sub(r"^# Written by .*\n", "", body)
    (HERE / f"{name}.def").write_text(MARK + "\n" + body)


good = (HERE / "spares_tile_good.def").read_text()
table = ["instance\tpin\tnet\tsignal"] + ["\t".join(row) for row in TABLE]
(HERE / "spares_tile_eco.tsv").write_text(MARK + "\n" + "\n".join(table) + "\n")
connections = [(instance, pin, net) for instance, pin, net, signal in TABLE]

# ECO CASES
write_layout("spares_tile_eco", good, connections)
write_layout("spares_tile_eco_unlisted", good, connections + [("spare_g02_inv", "A", "eco_hold")])
write_layout("spares_tile_eco_tied", good, [row for row in connections if row[:2] != ("spare_g01_oa21", "B")])
