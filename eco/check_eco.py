#!/usr/bin/env python3
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco")
pending_file = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

report_file = folder / "final.rpt"
if not report_file.exists():
    sys.exit(f"check_eco: FAIL, no report {report_file}")
report = report_file.read_text()
failures = []
results = []


def judge(key, ok, text):
    listed = ok or f"eco_{key}" in pending
    results.append(f"{'pass' if ok else 'pending' if listed else 'FAIL'} {key}: {text}")
    if not listed:
        failures.append(key)


def number(pattern, what):
    found = re.search(pattern, report, re.M)
    if not found:
        sys.exit(f"check_eco: FAIL, {report_file} has no {what}")
    return found


found = number(r"^router violations: (\d+), after fill: (\d+)", "router violation count")
judge("routing", found[1] == found[2] == "0", f"{found[1]} router violations, {found[2]} after fill")

found = number(r"^antenna violations: (\d+)", "antenna count")
judge("antenna", found[1] == "0", f"{found[1]} antenna violations")

found = number(r"^unrouted nets: (\d+)", "unrouted net count")
judge("unrouted", found[1] == "0", f"{found[1]} unrouted nets")

rows = re.findall(r"^(func|shift)_(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", report, re.M)
if len(rows) != 4:
    sys.exit(f"check_eco: FAIL, {report_file} gives {len(rows)} of 4 slack rows")
for mode, corner, setup, setup_total, hold, hold_total in rows:
    judge("slack", float(setup) >= 0 and float(hold) >= 0,
          f"{mode} {corner}: setup {setup} ns (TNS {setup_total}), hold {hold} ns (TNS {hold_total}), extracted")

rows = re.findall(r"^transition misses (func|shift)_(slow|fast): (\d+), (.*)$", report, re.M)
if len(rows) != 4:
    sys.exit(f"check_eco: FAIL, {report_file} gives {len(rows)} of 4 transition rows")
for mode, corner, misses, worst in rows:
    judge("transition", misses == "0", f"{mode} {corner}: {misses} pins over their transition limit, {worst}")

print("\n".join(f"check_eco {line}" for line in results))
if failures:
    sys.exit(f"check_eco: FAIL, {len(failures)} misses not listed in {pending_file}")
print("check_eco: pass")
