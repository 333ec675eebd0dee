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
