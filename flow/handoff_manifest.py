#!/usr/bin/env python3
import argparse
import json
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("manifest")
parser.add_argument("run")
parser.add_argument("reports", nargs="+")
parser.add_argument("--release", help="release of the hand-off, such as 1.4")
parser.add_argument("--eco", help="the ECO that the release is built by")
parser.add_argument("--spares", help="change table of a metal-only ECO, whose spares the manifest names")
parser.add_argument("--masks", help="mask comparison of a metal-only ECO, whose last line names the masks that change")
arguments = parser.parse_args()
manifest_path, run_name, reports = arguments.manifest, arguments.run, arguments.reports

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()

lines = ["design mlse_top"]
if arguments.release:
    lines.append("release " + arguments.release)
if arguments.eco:
    lines.append("eco " + arguments.eco)
if arguments.spares:
    with open(arguments.spares) as stream:
        rows = [line.split("\t") for line in stream.read().splitlines()[1:] if line.strip()]
    used = sorted({row[0] for row in rows if row[0].startswith("spare_")})
    if not used:
        raise SystemExit(f"{arguments.spares} uses no spare")
    lines.append("spares " + " ".join(used))
if arguments.masks:
    with open(arguments.masks) as stream:
        last = stream.read().splitlines()[-1]
    if not last.startswith("masks ") or len(last.split()) < 2:
        raise SystemExit(f"{arguments.masks} ends without its masks line: {last}")
    lines.append(last)
lines += ["commit " + commit + (" modified" if changes else ""), "run " + run_name]

# VERDICTS
# Each level's verdict is written as its sign-off run gave it, with the items
# that failed, so that a folder from a run that did not pass says so.
for path in reports:
    with open(path) as stream:
        report = json.load(stream)
    name = report["name"]
    by_status = {}
    for check_name, check in report["checks"].items():
        by_status.setdefault(check["status"], []).append(check_name)
    verdict = f"SIGNOFF {report['verdict']} {name}: {len(by_status.pop('pass', []))} passed"
    for check_name in by_status.get("fail", []):
        items = [item["name"] for item in report["checks"][check_name]["items"] if item["status"] == "fail"]
        verdict += f"; failed: {check_name} ({', '.join(items)})"
    if report["not_run"]:
        verdict += "; not run: " + ", ".join(report["not_run"])
    verdict += "; not applicable: " + ", ".join(by_status.get("n/a", []))
    bars = "release bars" if report.get("release") else "project bars"
    lines.append(f"signoff {name} {verdict} ({bars}, signoff {report['version']})")

with open(manifest_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
