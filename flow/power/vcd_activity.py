import csv
import re
import sys
from collections import defaultdict

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_dump(path, start, end, period):
    """Transitions, settled changes and high time of each bit in [start, end) ns."""
    names = {}
    scale = 1.0
    with open(path) as handle:
        text = iter(handle)
        header = []
        for line in text:
            header.append(line)
            if "$enddefinitions" in line:
                break
        header = " ".join(header)
        match = re.search(r"\$timescale\s*(\d+)\s*([munpf]?s)\s*\$end", header)
        if match:
            scale = int(match.group(1)) * UNITS[match.group(2)]
        for token in re.finditer(r"\$scope\s+\S+\s+\S+\s+\$end|\$upscope\s+\$end|\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)\s*(\[[^\]]*\])?\s*\$end", header):
            if token.group(0).startswith("$var"):
                width, code, name, bits = int(token.group(1)), token.group(2), token.group(3).lstrip("\\"), token.group(4)
                if width == 1:
                    nets = [name + (bits or "")]
                else:
                    high, low = (int(value) for value in bits.strip("[]").split(":"))
                    step = -1 if high > low else 1
                    nets = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names.setdefault(code, []).extend(nets)

        # Times are kept in the dump's own ticks, so that edges compare exactly.
        start, end, period = (round(value / scale) for value in (start, end, period))
        value = {}
        last_change = {}
        toggles = defaultdict(int)
        high = defaultdict(float)
        settled = {}
        settled_changes = defaultdict(int)
        next_edge = start
        now = 0

        def settle_through(time):
            nonlocal next_edge
            while next_edge <= min(time, end):
                for net, bit in value.items():
                    if bit in "01":
                        if settled.get(net, bit) != bit:
                            settled_changes[net] += 1
                        settled[net] = bit
                next_edge += period

        def assign(code, bits):
            nets = names.get(code)
            if not nets:
                return
            bits = bits.lower().rjust(len(nets), "0" if bits[0] in "01" else bits[0])[-len(nets):]
            for net, bit in zip(nets, bits):
                old = value.get(net)
                if old == bit:
                    continue
                if start <= now < end:
                    if old in ("0", "1") and bit in ("0", "1"):
                        toggles[net] += 1
                    if old == "1":
                        high[net] += now - max(last_change[net], start)
                elif now >= end and old == "1" and last_change[net] < end:
                    high[net] += end - max(last_change[net], start)
                value[net] = bit
                last_change[net] = now

        for line in text:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                # The values in force as an edge comes are the settled values of the cycle before it.
                settle_through(now)
                if now > end + period:
                    break
            elif head in "01xzXZ":
                assign(line[1:], head)
            elif head in "bB":
                bits, code = line[1:].split()
                assign(code, bits)
        settle_through(end)
        for net, bit in value.items():
            if bit == "1" and last_change[net] < end:
                high[net] += end - max(last_change[net], start)
        for net in high:
            high[net] *= scale
    return value.keys(), toggles, settled_changes, high


def main(dump, pins_file, clock_file, start, end, period, out_prefix):
    start, end, period = float(start), float(end), float(period)
    nets, toggles, settled, high = read_dump(dump, start, end, period)
    window = end - start
    clock_nets = set(open(clock_file).read().split())
    counts = {}
    for net in nets:
        timed = toggles.get(net, 0)
        # Clock nets toggle twice within a cycle, which a settled value cannot show.
        plain = timed if net in clock_nets else settled.get(net, 0)
        counts[net] = (timed, plain, high.get(net, 0.0) / window)
    with open(f"{out_prefix}nets.csv", "w") as handle:
        out = csv.writer(handle)
        out.writerow(["net", "timed_toggles", "settled_toggles", "duty"])
        for net in sorted(counts):
            out.writerow([net, *counts[net][:2], f"{counts[net][2]:.5f}"])

    missing = 0
    seconds = window * 1e-9
    files = {kind: open(f"{out_prefix}{kind}.tcl", "w") for kind in ("timed", "settled")}
    with open(pins_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row["net"] or row["origin"] == "unknown":
                continue
            if row["net"] not in counts:
                missing += 1
                continue
            timed, plain, duty = counts[row["net"]]
            name = f"{row['instance']}/{row['pin']}"
            files["timed"].write(f"set {{::power_activity({name})}} {{{timed / seconds:.6g} {duty:.5f}}}\n")
            files["settled"].write(f"set {{::power_activity({name})}} {{{plain / seconds:.6g} {duty:.5f}}}\n")
    for handle in files.values():
        handle.close()
    print(f"NETS {len(counts)}, window {window:.1f} ns, pins without a dumped net {missing}")
    print(f"TOGGLES timed {sum(value[0] for value in counts.values())}, settled {sum(value[1] for value in counts.values())}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:8]))
