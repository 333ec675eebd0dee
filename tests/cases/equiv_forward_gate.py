import argparse
import re
import sys
from collections import deque

# Two-input gates that change function and keep their pins and drive
SWAPS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "NAND2x1": "NOR2x1",
    "NOR2x1": "NAND2x1",
}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
STATE_CELLS = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--registers", default="u_forward_acs.alpha_q")
args = parser.parse_args()

# READ NETLIST
text = open(args.netlist).read()
head = r"^ (\w+) +(\\\S+|\w+) +\("
statement = re.compile(head + r"(.*?)\);$", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")

cells = {}
for match in statement.finditer(text):
    kind, name, body = match.groups()
    pins = {pin: net for pin, net in connection.findall(body) if net}
    cells[name] = (kind, match.start(1), pins)

started = len(re.findall(head, text, re.M))
if started != len(cells):
    sys.exit(f"equiv_forward_gate: read {len(cells)} of {started} cells")

drivers = {}
loads = {}
for name, (_, _, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append(name)


def combinational(name):
    return not STATE_CELLS.match(cells[name][0])


# FORWARD LOOP
# The loop is every combinational cell on a path from a state metric register's
# output back to a state metric register's D pin. The scan input is left out,
# because the proof holds scan_en at 0.
registers = sorted(name for name in cells
                   if name.lstrip("\\").startswith(args.registers) and not combinational(name))
if not registers:
    sys.exit(f"equiv_forward_gate: no register named {args.registers}*")

reached = set()
queue = deque(net for name in registers for pin, net in cells[name][2].items() if pin in OUTPUT_PINS)
while queue:
    for name in loads.get(queue.popleft(), []):
        if name in reached or not combinational(name):
            continue
        reached.add(name)
        queue.extend(net for pin, net in cells[name][2].items() if pin in OUTPUT_PINS)

depth = {}
queue = deque((cells[name][2]["D"], 1, name) for name in registers)
while queue:
    net, level, register = queue.popleft()
    name = drivers.get(net)
    if name is None or name in depth or not combinational(name):
        continue
    depth[name] = (level, register)
    queue.extend((net, level + 1, register) for pin, net in cells[name][2].items() if pin not in OUTPUT_PINS)

loop = [name for name in depth if name in reached]

# PICK AND SWAP
# The swappable gate of the loop nearest a register's D pin is changed, the
# lower instance name first on a tie.
candidates = []
for name in loop:
    base, _, corner = cells[name][0].partition("_ASAP7_75t_")
    if base in SWAPS:
        candidates.append((depth[name][0], name, base, corner))
if not candidates:
    sys.exit(f"equiv_forward_gate: no swappable gate among {len(loop)} loop cells")
level, name, base, corner = min(candidates)

kind, start, _ = cells[name]
swapped = f"{SWAPS[base]}_ASAP7_75t_{corner}"
open(args.output, "w").write(text[:start] + swapped + text[start + len(kind):])
instance = name.lstrip("\\")
register = depth[name][1].lstrip("\\")
print(f"forward loop: {len(loop)} cells between {len(registers)} registers {args.registers}*")
print(f"changed cell {instance}: {kind} -> {swapped}, {level} cells before the D pin of {register}")
