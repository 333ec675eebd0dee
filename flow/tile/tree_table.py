import json
import re
import sys
from pathlib import Path

POWER_BAND_MW = 0.02
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
NEIGHBOUR_LIMIT_PS = 10.0


def fail(message):
    sys.exit(f"tree table: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def find(pattern, text, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{path} has no line matching '{pattern}'")
    return match


# SIGN-OFF'S RUN OF THE TILE
def signoff_figures(folder):
    path = folder / "signoff" / "report.json"
    report = json.loads(read(path))
    figures = report["figures"]
    checks = report["checks"]
    result = {}
    for check in ("power", "slack", "clocks"):
        if check not in checks:
            fail(f"{path} has no {check} check")
        result[f"{check}_status"] = checks[check]["status"]
    for name in ("power_mw", "clock_power_mw", "clock_skew_ns", "clock_latency_ns"):
        if name not in figures:
            fail(f"{path} has no figure {name}")
    result["power_mw"] = figures["power_mw"]
    result["clock_power_mw"] = figures["clock_power_mw"]
    result["tile_skew_ps"] = figures["clock_skew_ns"] * 1000
    result["tile_latency_ps"] = figures["clock_latency_ns"] * 1000
    for side in ("setup", "hold"):
        for corner in ("SS", "TT", "FF"):
            values = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for mode in ("func", "shift")]
            if None in values:
                fail(f"{path} lacks {side} slack at {corner}")
            result[f"{side}_{corner}_ps"] = min(values) * 1000
    return result


# MACRO CLOCK AND FLAT TIMING
def clock_figures(folder, corner):
    path = folder / "checks" / f"clock_{corner}.log"
    text = read(path)
    verdict = find(r"^CLOCK (PASS|FAIL)", text, path).group(1)
    macro = find(r"^macro\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text, path)
    neighbour = find(r"^neighbour skew at the tile clock pins: ([-\d.]+) ps", text, path)
    return {
        "verdict": verdict,
        "latest_ps": float(macro.group(2)),
        "skew_ps": float(macro.group(3)),
        "neighbour_ps": float(neighbour.group(1)),
    }


def hop_figures(folder, corner):
    path = folder / "checks" / f"flat_timing_func-{corner}.log"
    text = read(path)
    verdict = find(r"^FLAT TIMING (PASS|FAIL)", text, path).group(1)
    between = []
    into_first = []
    for match in re.finditer(r"^(sample|LLR) hop (.+?) -> (.+?)\s+(\S+)\s+(\S+)\s*$", text, re.MULTILINE):
        source, hold = match.group(2), match.group(5)
        if hold == "none":
            fail(f"{path}: {match.group(0).strip()} has no hold path")
        (into_first if source == "top" else between).append(float(hold))
    if not between or not into_first:
        fail(f"{path} lists no chain hop")
    return {"verdict": verdict, "between_ps": min(between), "into_first_ps": min(into_first)}


def leaf_figures(folder):
    path = folder / "root_leaves.txt"
    text = read(path)
    count = find(r"^root leaves: (\d+) nets, (\d+) clock pins", text, path)
    reach = find(r"^worst reach from the core: ([\d.]+) um", text, path)
    spare = re.search(r"^worst reach from a spare flop or clock gate: ([\d.]+) um", text, re.MULTILINE)
    return {
        "leaves": int(count.group(1)),
        "leaf_pins": int(count.group(2)),
        "reach_um": float(reach.group(1)),
        "spare_reach_um": float(spare.group(1)) if spare else None,
    }


def measure(folder):
    figures = signoff_figures(folder)
    for corner in ("SS", "FF"):
        figures[f"clock_{corner}"] = clock_figures(folder, corner)
        figures[f"hops_{corner}"] = hop_figures(folder, corner)
    figures.update(leaf_figures(folder))
    return figures


# RULE
# A tree qualifies where every target holds. Of two that qualify, the one
# with less power is kept, unless they lie within the band, where the one
# with more hold margin is kept.
def misses(figures):
    found = []
    for check in ("power", "slack", "clocks"):
        if figures[f"{check}_status"] != "pass":
            found.append(f"sign-off's {check} check: {figures[check + '_status']}")
    for side in ("setup", "hold"):
        for corner in ("SS", "TT", "FF"):
            if figures[f"{side}_{corner}_ps"] < 0:
                found.append(f"tile {side} at {corner}")
    for corner in ("SS", "FF"):
        clock = figures[f"clock_{corner}"]
        if clock["verdict"] != "PASS":
            found.append(f"clock check at {corner}")
        if clock["latest_ps"] > INSERTION_LIMIT_PS:
            found.append(f"insertion at {corner}")
        if clock["skew_ps"] > SKEW_LIMIT_PS:
            found.append(f"macro skew at {corner}")
        hops = figures[f"hops_{corner}"]
        if hops["verdict"] != "PASS":
            found.append(f"flat timing at {corner}")
    if figures["clock_FF"]["neighbour_ps"] > NEIGHBOUR_LIMIT_PS:
        found.append("neighbour skew at FF")
    return found


def hold_margin(figures):
    values = [figures[f"hold_{corner}_ps"] for corner in ("SS", "TT", "FF")]
    for corner in ("SS", "FF"):
        values += [figures[f"hops_{corner}"]["between_ps"], figures[f"hops_{corner}"]["into_first_ps"]]
    return min(values)


def choose(names, table):
    held = [name for name in names if not misses(table[name])]
    if not held:
        return None, "no tree holds every target"
    if len(held) == 1:
        return held[0], f"only {held[0]} holds every target"
    first, second = held
    power = {name: table[name]["power_mw"] for name in held}
    if abs(power[first] - power[second]) > POWER_BAND_MW:
        kept = min(held, key=lambda name: power[name])
        return kept, f"{kept} draws {abs(power[first] - power[second]):.3f} mW a tile less, outside the {POWER_BAND_MW} mW band"
    kept = max(held, key=lambda name: hold_margin(table[name]))
    return kept, (f"the powers lie within {POWER_BAND_MW} mW ({abs(power[first] - power[second]):.3f}), "
                  f"and {kept} has the larger worst hold slack")


# TABLE
def main():
    folders = [Path(argument) for argument in sys.argv[1:]]
    if len(folders) != 2:
        fail("give the two trees' result folders")
    names = [folder.name for folder in folders]
    table = {folder.name: measure(folder) for folder in folders}
    rows = [
        ("tile power, sign-off, TT (mW)", lambda f: f"{f['power_mw']:.4f}"),
        ("clock power, sign-off's class (mW)", lambda f: f"{f['clock_power_mw']:.4f}"),
        ("tile skew, sign-off (ps)", lambda f: f"{f['tile_skew_ps']:.1f}"),
        ("tile clock arrival, sign-off, SS (ps)", lambda f: f"{f['tile_latency_ps']:.1f}"),
        ("tile setup SS / TT / FF (ps)",
         lambda f: " / ".join(f"{f['setup_' + corner + '_ps']:+.1f}" for corner in ("SS", "TT", "FF"))),
        ("tile hold SS / TT / FF (ps)",
         lambda f: " / ".join(f"{f['hold_' + corner + '_ps']:+.1f}" for corner in ("SS", "TT", "FF"))),
        ("macro insertion, latest SS / FF (ps)",
         lambda f: f"{f['clock_SS']['latest_ps']:.1f} / {f['clock_FF']['latest_ps']:.1f}"),
        ("macro skew SS / FF (ps)", lambda f: f"{f['clock_SS']['skew_ps']:.1f} / {f['clock_FF']['skew_ps']:.1f}"),
        ("neighbour skew FF (SS) (ps)",
         lambda f: f"{f['clock_FF']['neighbour_ps']:.1f} ({f['clock_SS']['neighbour_ps']:.1f})"),
        ("hop hold flat, between tiles, FF / SS (ps)",
         lambda f: f"{f['hops_FF']['between_ps']:+.1f} / {f['hops_SS']['between_ps']:+.1f}"),
        ("hop hold flat, top into tile 0, FF / SS (ps)",
         lambda f: f"{f['hops_FF']['into_first_ps']:+.1f} / {f['hops_SS']['into_first_ps']:+.1f}"),
        ("root leaves, clock pins on them", lambda f: f"{f['leaves']}, {f['leaf_pins']}"),
        ("worst reach to a root leaf from the core (um)", lambda f: f"{f['reach_um']:.2f}"),
        ("worst reach from a spare flop or gate (um)",
         lambda f: "no spares" if f["spare_reach_um"] is None else f"{f['spare_reach_um']:.2f}"),
        ("worst hold slack of the above (ps)", lambda f: f"{hold_margin(f):+.1f}"),
        ("targets missed", lambda f: ", ".join(misses(f)) or "none"),
    ]
    width = max(len(label) for label, _ in rows)
    print(f"{'tree':<{width}}  " + "  ".join(f"{name:>24}" for name in names))
    for label, cell in rows:
        print(f"{label:<{width}}  " + "  ".join(f"{cell(table[name]):>24}" for name in names))
    kept, reason = choose(names, table)
    print(f"kept: {kept or 'neither'} ({reason})")


if __name__ == "__main__":
    main()
