import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    """Cells with master and place, and the pins, wire length per layer, via
    count and segment set of every net."""
    nets = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    cells = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    for line in text[start:end].split(";")[1:]:
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", line)
            cells[unescape(words[1])] = (words[2], place.groups() if place else None)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        name = unescape(head.split()[1])
        pins = frozenset(unescape(pin) for pin in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head))
        lengths = defaultdict(float)
        vias = 0
        segments = []
        for piece in re.split(r"\bNEW\b", routing):
            piece = piece.split("+")[0].strip()
            if not piece:
                continue
            segments.append(" ".join(piece.split()))
            words = piece.split()
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            tail = piece[piece.rfind(")") + 1:].split()
            if tail and tail[0] != "RECT" and not tail[0].startswith("MASK"):
                vias += 1
            if "RECT" in piece:
                continue
            x = y = None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        nets[name] = {
            "pins": pins,
            "lengths": dict(lengths),
            "vias": vias,
            "segments": frozenset(segments),
        }
    return cells, nets


# SPEF
def read_spef(path):
    """Total, ground and coupling capacitance in fF of every net, and coupling by neighbour."""
    names = {}
    nets = {}
    pin_nets = {}
    scale = 1000.0
    section = None
    current = None
    couplings = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = {"PF": 1000.0, "FF": 1.0}[words[2].upper()] * float(words[1])
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[key] = unescape(words[1])
                continue
            if key == "*D_NET":
                section = "net"
                current = names.get(words[1], unescape(words[1]))
                nets[current] = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": defaultdict(float)}
                continue
            if key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
                continue
            if section == "*CONN" and key in ("*I", "*P"):
                pin_nets[words[1]] = current
                continue
            if section == "*CAP":
                if len(words) == 3:
                    nets[current]["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    couplings.append((current, words[2], float(words[3]) * scale))

    def owner(node):
        if node in pin_nets:
            return pin_nets[node]
        base = node.split(":")[0]
        return names.get(base, unescape(base))

    for net, node, value in couplings:
        nets[net]["coupling"][owner(node)] += value
    return nets


# COMPARISON
def layer_text(lengths):
    return " ".join(f"{layer} {lengths[layer]:.2f}" for layer in LAYERS if lengths.get(layer, 0) > 0.005) or "none"


# A net that the edits reached (new, a pin moved to or from it, or a cell on
# it resized or moved) was routed again on purpose. Any other net whose wires
# differ was moved by the router.
CHANGED_CELLS = set()


def fate(before, after):
    if before is None or after is None:
        return "new"
    if before["pins"] != after["pins"]:
        return "pins changed"
    if before["segments"] == after["segments"]:
        return "same wires"
    if any(pin.split()[0] in CHANGED_CELLS for pin in after["pins"]):
        return "cell changed"
    return "moved by the router"


def rounds(paths):
    """For the nets that the router moved between the first and the last
    layout, the step in which each changed, and the first such step."""
    layouts = [read_def(path) for path in paths]
    first_cells, first_nets = layouts[0]
    last_cells, last_nets = layouts[-1]
    CHANGED_CELLS.clear()
    CHANGED_CELLS.update(name for name, cell in first_cells.items()
                         if name in last_cells and last_cells[name] != cell)
    moved = [name for name in first_nets
             if name in last_nets and fate(first_nets[name], last_nets[name]) == "moved by the router"]
    print(f"moved by the router from {paths[0]} to {paths[-1]}: {len(moved)}")
    print("step\tchanged in it\tfirst changed in it")
    for step in range(1, len(layouts)):
        changed = first = 0
        for name in moved:
            steps = [index for index in range(1, len(layouts))
                     if layouts[index][1][name]["segments"] != layouts[index - 1][1][name]["segments"]]
            changed += step in steps
            first += bool(steps) and steps[0] == step
        print(f"{paths[step]}\t{changed}\t{first}")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--rounds":
        rounds(sys.argv[2:])
        return 0
    parser = argparse.ArgumentParser(description="Routed wires and parasitics of the same nets in two layouts")
    parser.add_argument("--before", nargs=2, metavar=("DEF", "SPEF"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("DEF", "SPEF"), required=True)
    parser.add_argument("--nets", help="file with one net name a line")
    parser.add_argument("--census", action="store_true", help="count the nets of every fate")
    parser.add_argument("--neighbours", type=int, default=4, help="coupling neighbours listed for each net")
    arguments = parser.parse_args()

    cells_before, def_before = read_def(arguments.before[0])
    cells_after, def_after = read_def(arguments.after[0])
    for name, cell in cells_before.items():
        if name in cells_after and cells_after[name] != cell:
            CHANGED_CELLS.add(name)

    if arguments.census:
        counts = defaultdict(int)
        for name in set(def_before) | set(def_after):
            counts[fate(def_before.get(name), def_after.get(name))] += 1
        for kind in ("same wires", "new", "pins changed", "cell changed", "moved by the router"):
            print(f"census\t{kind}\t{counts[kind]}")

    if not arguments.nets:
        return 0
    with open(arguments.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    spef_before = read_spef(arguments.before[1])
    spef_after = read_spef(arguments.after[1])

    missing = [name for name in wanted if name not in def_before and name not in def_after]
    print("net\tfate\twires_before_um\twires_after_um\tvias_before\tvias_after"
          "\tcap_before_fF\tcap_after_fF\tcoupling_before_fF\tcoupling_after_fF\tneighbours_changed")
    for name in wanted:
        wires_before = def_before.get(name)
        wires_after = def_after.get(name)
        rc_before = spef_before.get(name)
        rc_after = spef_after.get(name)
        if rc_before is None or rc_after is None:
            print(f"{name}\t{fate(wires_before, wires_after)}\tno parasitics in one layout")
            continue
        shifts = []
        for other in set(rc_before["coupling"]) | set(rc_after["coupling"]):
            delta = rc_after["coupling"].get(other, 0.0) - rc_before["coupling"].get(other, 0.0)
            if abs(delta) >= 0.01:
                shifts.append((delta, other))
        shifts.sort(key=lambda item: -abs(item[0]))
        listed = ", ".join(
            f"{other} {delta:+.3f} ({fate(def_before.get(other), def_after.get(other))})"
            for delta, other in shifts[:arguments.neighbours]
        )
        print("\t".join([
            name,
            fate(wires_before, wires_after),
            layer_text(wires_before["lengths"]) if wires_before else "none",
            layer_text(wires_after["lengths"]) if wires_after else "none",
            str(wires_before["vias"]) if wires_before else "-",
            str(wires_after["vias"]) if wires_after else "-",
            f"{rc_before['total']:.3f}",
            f"{rc_after['total']:.3f}",
            f"{sum(rc_before['coupling'].values()):.3f}",
            f"{sum(rc_after['coupling'].values()):.3f}",
            listed or "-",
        ]))
    if missing:
        print("missing nets: " + " ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
