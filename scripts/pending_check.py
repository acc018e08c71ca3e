#!/usr/bin/env python3
"""Fails on negative slack or router violations of the flow, and with --eco of the ECO
revision, that signoff/pending does not list."""
import glob
import re
import sys

pending = set()
for line in open("signoff/pending"):
    if line.strip() and not line.startswith("#"):
        pending.add(line.split()[0])

failures = []

# TIMING
# With --eco, the ECO revision's final timing is held to the list as well.
revisions = [("flow", "build/flow/final_timing_*.txt", "final_timing_")]
if "--eco" in sys.argv[1:]:
    revisions.append(("eco", "build/eco/eco_timing_*.txt", "eco_timing_"))
reports = []
for prefix, pattern, stem in revisions:
    found_reports = sorted(glob.glob(pattern))
    if not found_reports:
        failures.append(f"no final timing report matching {pattern}")
    reports += [(prefix, stem, report) for report in found_reports]
for prefix, stem, report in reports:
    mode_corner = report.split(stem)[1][:-4]
    found = {}
    for line in open(report):
        match = re.match(r"worst slack (max|min) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for check in ("max", "min"):
        if check not in found:
            failures.append(f"{report}: no worst {check} slack line")
            continue
        key = f"{prefix}-{'setup' if check == 'max' else 'hold'}-{mode_corner}"
        status = "listed" if key in pending else "not listed"
        print(f"{key}: {found[check]:+.3f} ns")
        if found[check] < 0 and key not in pending:
            failures.append(f"{key}: {found[check]:+.3f} ns, {status} in signoff/pending")

# ROUTER
route_logs = glob.glob("build/flow/logs/ihp-sg13g2/soapberry/base/5_2_route.log")
if not route_logs:
    failures.append("no detailed routing log")
else:
    counts = re.findall(r"Number of violations = (\d+)", open(route_logs[0]).read())
    if not counts:
        failures.append("detailed routing log has no violation count")
    else:
        print(f"flow-drc: {counts[-1]} router violations")
        if int(counts[-1]) > 0 and "flow-drc" not in pending:
            failures.append(f"flow-drc: {counts[-1]} router violations not listed in signoff/pending")

for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)
