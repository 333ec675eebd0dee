import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", default="input_data_q[67]")
args = parser.parse_args()

# READ TABLE
rows = []
for line in open(args.table).read().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if fields[0] == "instance":
        continue
    rows.append((fields[0], fields[1], fields[2]))

# READ NETLIST
text = open(args.netlist).read()
statement = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
cells = {}
for match in statement.finditer(text):
    kind, name, body = match.groups()
    pins = {pin: net for pin, net in connection.findall(body) if net}
    cells[name.lstrip("\\")] = (kind, match.span(3), pins)

# CLEAR BIT
# The used inverter that reads the register's QN gives the clear its bit.
# Its readers are moved to the QN net, so the clear takes the bit inverted.
registers = [name for name in cells if name.startswith(args.register + "$") or name == args.register]
if len(registers) != 1:
    sys.exit(f"equiv_clear_polarity: {len(registers)} registers named {args.register}")
bit_net = cells[registers[0]][2].get("QN")
inverters = [instance for instance, pin, net in rows
             if net == bit_net and instance.startswith("spare_") and cells.get(instance, ("",))[0].startswith("INV")]
if len(inverters) != 1:
    sys.exit(f"equiv_clear_polarity: {len(inverters)} used inverters read {bit_net}")
inverter = inverters[0]
outputs = [net for instance, pin, net in rows if instance == inverter and pin == "Y"]
if len(outputs) != 1:
    sys.exit(f"equiv_clear_polarity: the table gives {inverter} no output")
clear_bit = outputs[0]
readers = [(instance, pin) for instance, pin, net in rows if net == clear_bit and instance != inverter]
if not readers:
    sys.exit(f"equiv_clear_polarity: nothing in the table reads {clear_bit}")

# MOVE READERS
edits = []
for instance, pin in readers:
    kind, (start, end), pins = cells[instance]
    if pins.get(pin) != clear_bit:
        sys.exit(f"equiv_clear_polarity: {instance}/{pin} is not on {clear_bit} in the netlist")
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(clear_bit) + r"\s*\)")
    edits.append((start, end, pattern.sub(f".{pin}({bit_net})", text[start:end], count=1)))
    print(f"clear polarity: {instance}/{pin} moved from {clear_bit} to {bit_net}, {args.register} inverted")
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
open(args.output, "w").write(text)
