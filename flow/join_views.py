import re
import sys

# Check arcs and pulse limits come from the derated model, every other arc
# (clock to output, clock tree insertion) from the model without derates.
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "removal_rising", "min_pulse_width", "minimum_period"}


def groups(text, head):
    """Start and end offsets of each group that opens with head."""
    found = []
    for match in re.finditer(head, text):
        depth = 0
        for index in range(text.index("{", match.start()), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.start(), index + 1))
                    break
    return found


def timing_type(group):
    match = re.search(r"timing_type\s*:\s*(\w+)", group)
    return match.group(1) if match else "combinational"


def pins(text):
    return {re.match(r'\s*pin\("([^"]+)"\)', text[start:end]).group(1): (start, end)
            for start, end in groups(text, r'\n\s*pin\("')}


derated_file, plain_file, out_file = sys.argv[1:4]
derated = open(derated_file).read()
plain = open(plain_file).read()

# TEMPLATES
# The plain model's table templates are renamed, so that both sets can stand
# in one library.
plain = re.sub(r"\btemplate_(\d+)\b", r"plain_template_\1", plain)
templates = "".join(plain[start:end] for start, end in groups(plain, r"\n\s*lu_table_template\("))

# ARCS BY PIN
plain_pins = pins(plain)
pieces = []
cursor = 0
replaced = 0
for name, (start, end) in sorted(pins(derated).items(), key=lambda item: item[1][0]):
    block = derated[start:end]
    kept = [block[a:b] for a, b in groups(block, r"\n\s*timing\(\)") if timing_type(block[a:b]) in CHECKS]
    plain_block = plain[slice(*plain_pins[name])]
    taken = [plain_block[a:b] for a, b in groups(plain_block, r"\n\s*timing\(\)")
             if timing_type(plain_block[a:b]) not in CHECKS]
    first_timing = groups(block, r"\n\s*timing\(\)")
    head = block[:first_timing[0][0]] if first_timing else block[:block.rindex("}")]
    pieces.append(derated[cursor:start])
    pieces.append(head + "".join(kept + taken) + "\n    }")
    cursor = end
    replaced += len(taken)
pieces.append(derated[cursor:])
joined = "".join(pieces)

last_template = groups(joined, r"\n\s*lu_table_template\(")[-1][1]
joined = joined[:last_template] + templates + joined[last_template:]
open(out_file, "w").write(joined)
print(f"views: {out_file}, {replaced} arcs without derates, the checks with them")
