#!/usr/bin/env python3
"""Holds the routed layout's own reports to zero router violations, antennas, unrouted nets and unconstrained
endpoints, and non-negative slack in every mode and corner, unless signoff/pending lists the miss under flow_CHECK.
The third argument names the last routed stage, 5_repair by default."""
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/pnr")
pending_file = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
last_stage = sys.argv[3] if len(sys.argv) > 3 else "5_repair"
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failures = []
results = []


def report(name):
    path = folder / name
    if not path.exists():
        sys.exit(f"check_flow: FAIL, no report {path}")
    return path.read_text()


def judge(key, ok, text):
    listed = ok or f"flow_{key}" in pending
    results.append(f"{'pass' if ok else 'pending' if listed else 'FAIL'} {key}: {text}")
    if not listed:
        failures.append(key)


repair = report(f"{last_stage}.rpt")
final = report("final.rpt")

found = re.search(r"^router violations: (\d+)", repair, re.M)
if not found:
    sys.exit(f"check_flow: FAIL, {last_stage}.rpt has no router violation count")
judge("routing", int(found[1]) == 0, f"{found[1]} router violations after the last routing")

found = re.search(r"^antenna violations: (\d+)", repair, re.M)
if not found:
    sys.exit(f"check_flow: FAIL, {last_stage}.rpt has no antenna count")
judge("antenna", int(found[1]) == 0, f"{found[1]} antenna violations")

found = re.search(r"^unrouted nets: (\d+)", final, re.M)
if not found:
    sys.exit("check_flow: FAIL, final.rpt has no unrouted net count")
judge("unrouted", int(found[1]) == 0, f"{found[1]} unrouted nets")

for mode in ("func", "shift"):
    found = re.search(rf"^unconstrained endpoints {mode}: (\d+)$", report(f"final_{mode}_unconstrained.rpt"), re.M)
    if not found:
        sys.exit(f"check_flow: FAIL, final_{mode}_unconstrained.rpt has no endpoint count")
    judge("unconstrained", int(found[1]) == 0, f"{found[1]} unconstrained endpoints in mode {mode}")

rows = re.findall(r"^(func|shift)_(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", final, re.M)
if len(rows) != 4:
    sys.exit(f"check_flow: FAIL, final.rpt gives {len(rows)} of 4 slack rows")
for mode, corner, setup, setup_total, hold, hold_total in rows:
    judge("slack", float(setup) >= 0 and float(hold) >= 0,
          f"{mode} {corner}: setup {setup} ns (TNS {setup_total}), hold {hold} ns (TNS {hold_total}), extracted")

print("\n".join(f"check_flow {line}" for line in results))
if failures:
    sys.exit(f"check_flow: FAIL, {len(failures)} misses not listed in {pending_file}")
print("check_flow: pass")
