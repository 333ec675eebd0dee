import hashlib
import os
import re
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "handoff"

LEVELS = ("mlse_top", "mlse_tile")
CORNERS = ("SS", "TT", "FF")
FILES = [f"{level}.{kind}" for level in LEVELS for kind in ("gds", "lef", "v", "spef")]
FILES += [f"{level}_{corner}.lib" for level in LEVELS for corner in CORNERS]
FILES += ["mlse_top.func.sdc", "mlse_top.shift.sdc", "pin_order.csv", "mlse_top.pins.csv", "MANIFEST"]

faults = []


def report(item, problems):
    """One line for an item, with its faults."""
    if problems:
        faults.extend(f"{item}: {problem}" for problem in problems)
        for problem in problems:
            print(f"fail  {item}: {problem}")
    else:
        print(f"ok    {item}")


def text(name):
    with open(os.path.join(folder, name), errors="replace") as stream:
        return stream.read()


def spef_header(name):
    """The header lines of a SPEF file and whether a *D_NET follows them."""
    lines = []
    with open(os.path.join(folder, name), errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                return lines, True
            if len(lines) < 50:
                lines.append(line)
    return lines, False


if not os.path.isdir(folder):
    print(f"HANDOFF FAIL: {folder} is not a folder")
    sys.exit(1)
present = sorted(os.listdir(folder))

# FILES AND CHECKSUMS
sums = {}
unparsed = []
if "SHA256SUMS" in present:
    for line in text("SHA256SUMS").splitlines():
        match = re.fullmatch(r"([0-9a-f]{64}) [ *]([^/]+)", line)
        if match:
            sums[match.group(2)] = match.group(1)
        elif line.strip():
            unparsed.append(line)
report("SHA256SUMS", ["missing"] if "SHA256SUMS" not in present else
       [f"line does not parse: {line}" for line in unparsed[:5]])

for name in FILES:
    problems = []
    path = os.path.join(folder, name)
    if name not in present:
        problems.append("missing")
    elif name not in sums:
        problems.append("not in SHA256SUMS")
    else:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != sums[name]:
            problems.append("checksum differs from SHA256SUMS")
    if name in present and os.path.getsize(path) == 0:
        problems.append("empty")
    report(name, problems)

# Nothing may stand in the folder that the manifest does not cover.
others = [name for name in present if name != "SHA256SUMS" and (name not in sums or name not in FILES)]
listed_only = [name for name in sums if name not in present]
report("folder contents", [f"{name} is not a hand-off file or not in SHA256SUMS" for name in others] +
       [f"{name} is in SHA256SUMS but not in the folder" for name in listed_only])

# MANIFEST
problems = []
entries = {}
if "MANIFEST" in present:
    for line in text("MANIFEST").splitlines():
        if not line.strip():
            continue
        key = " ".join(line.split()[:2]) if line.startswith("signoff ") else line.split()[0]
        if key in entries:
            problems.append(f"{key} is given twice")
        entries[key] = line
    patterns = {
        "design": r"design mlse_top",
        "commit": r"commit [0-9a-f]{40}( modified)?",
        "run": r"run \S+",
        "signoff mlse_tile": r"signoff mlse_tile SIGNOFF (PASS|OPEN|FAIL) mlse_tile\b.*",
        "signoff mlse_top": r"signoff mlse_top SIGNOFF (PASS|OPEN|FAIL) mlse_top\b.*",
    }
    # A release names itself. One built by an ECO also names the ECO and
    # carries the ECO'd macro's verdict besides those of the levels it
    # started from, and the tile ECO's where the tile was changed. A
    # metal-only ECO names the spares that it uses and the masks that change.
    if "release" in entries:
        patterns["release"] = r"release \d+(\.\d+)+"
    if "eco" in entries:
        patterns.update({
            "release": r"release \d+(\.\d+)+",
            "eco": r"eco \S.*",
            "signoff mlse_top_eco": r"signoff mlse_top_eco SIGNOFF (PASS|OPEN|FAIL) mlse_top_eco\b.*",
        })
        if "signoff mlse_tile_eco" in entries:
            patterns["signoff mlse_tile_eco"] = r"signoff mlse_tile_eco SIGNOFF (PASS|OPEN|FAIL) mlse_tile_eco\b.*"
        else:
            patterns.update({"spares": r"spares( spare_\w+)+", "masks": r"masks( [A-Z]+\d)+"})
    for key, pattern in patterns.items():
        if key not in entries:
            problems.append(f"no {key} line")
        elif not re.fullmatch(pattern, entries[key]):
            problems.append(f"bad line: {entries[key]}")
    problems += [f"line does not parse: {line}" for key, line in entries.items() if key not in patterns]
    if entries.get("commit", "").endswith(" modified"):
        print("note  MANIFEST: the commit had changes in its tree")

    # The verdicts are the sign-off command's to judge. The folder only has to
    # name them, and a level that is not signed off is shown here.
    for key in [key for key in patterns if key.startswith("signoff ")]:
        if key in entries and " SIGNOFF PASS " not in entries[key]:
            print(f"note  MANIFEST: {key.split()[1]} is not signed off: {entries[key]}")
else:
    problems.append("missing")
report("MANIFEST lines", problems)


# LAYOUT
def lef_size(name, macro):
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END {macro}\b",
                      text(name), re.S | re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_layout(level, inner):
    problems = []
    gds = f"{level}.gds"
    if gds not in present or f"{level}.lef" not in present:
        return ["GDS or LEF missing"]
    layout = db.Layout()
    try:
        layout.read(os.path.join(folder, gds))
    except RuntimeError as error:
        return [f"does not read: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells are {', '.join(tops) or 'none'}, not {level} alone"]
    top = layout.cell(level)
    called = [layout.cell(index) for index in top.called_cells()]
    if inner:
        cell = layout.cell(inner)
        if cell is None or cell.cell_index() not in top.called_cells():
            problems.append(f"{level} does not contain {inner}")
        elif all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            problems.append(f"{inner} has no shapes of its own")
    # A cell that the GDS references but never defines comes in as a ghost
    # cell, and one defined without shapes below it has an empty box.
    for cell in [top] + called:
        if cell.is_ghost_cell():
            problems.append(f"cell {cell.name} is referenced but not defined")
        elif cell.bbox().empty():
            problems.append(f"cell {cell.name} is empty")
    size = lef_size(f"{level}.lef", level)
    if size is None:
        problems.append(f"{level}.lef has no SIZE for {level}")
    else:
        outline = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
        if top.bbox() != outline:
            problems.append(f"outline {top.dbbox()} differs from the LEF's {outline.to_dtype(layout.dbu)}")
    print(f"      {level}.gds: {len(called)} cells below the top, outline {top.dbbox()}")
    return problems


report("mlse_top.gds layout", check_layout("mlse_top", "mlse_tile"))
report("mlse_tile.gds layout", check_layout("mlse_tile", None))

# CONSTRAINTS
# The constraints must stand alone, so they may neither read another file
# nor name one. Comments are not commands and are left out.
path_pattern = re.compile(r"(?<![\w\]\)$])(/|\./|\.\./|~/)[\w.-]+|\$(::)?env\(|"
                          r"\b[\w.-]+\.(sdc|tcl|lib|gz|v|sv|lef|def|spef|odb|db|csv|toml|py)\b")
for name in ("mlse_top.func.sdc", "mlse_top.shift.sdc"):
    problems = []
    if name in present:
        commands = [line for line in text(name).splitlines() if line.strip() and not line.lstrip().startswith("#")]
        for line in commands:
            if re.search(r"(^|[\s\[{;])(source|read_sdc|include)\b", line):
                problems.append(f"reads another file: {line[:100]}")
            elif path_pattern.search(line):
                problems.append(f"names a file: {line[:100]}")
        if not any(line.startswith("create_clock ") for line in commands):
            problems.append("has no create_clock")
    else:
        problems.append("missing")
    report(f"{name} stands alone", problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else []))

# NETLISTS AND PARASITICS
for level in LEVELS:
    problems = []
    if f"{level}.v" in present and not re.search(rf"^\s*module\s+{level}\b", text(f"{level}.v"), re.M):
        problems.append(f"{level}.v has no module {level}")
    if f"{level}.spef" in present:
        lines, nets = spef_header(f"{level}.spef")
        if not any(re.match(rf'\*DESIGN\s+"{level}"', line) for line in lines):
            problems.append(f'{level}.spef has no *DESIGN "{level}"')
        if not nets:
            problems.append(f"{level}.spef has no *D_NET")
    report(f"{level} netlist and parasitics", problems)

if faults:
    print(f"HANDOFF FAIL: {len(faults)} faults in {folder}")
    sys.exit(1)
print(f"HANDOFF PASS: {len(FILES)} files in {folder}, each in SHA256SUMS")
