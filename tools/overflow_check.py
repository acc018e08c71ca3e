#!/usr/bin/env python3
"""Global routing overflow from the router's log of the global routing step.

Passes only when every full global route of the step ends with a total overflow of 0 in
its final congestion table and no incremental route reports gcell edges over their
adjusted capacity (the router's message GRT-9010). A log without a final congestion
table, or a table whose total row cannot be read, fails.

With --fault KIND OUT it writes a faulty copy of the log for the check's twin instead:
KIND incremental adds an incremental route over capacity, KIND total sets the overflow
of the last full route to 1.
"""
import re
import sys

log_path = sys.argv[1]
text = open(log_path).read()

TOTAL_ROW = r"^(Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*)(\d+)(\s*)$"
if "--fault" in sys.argv:
    kind, out_path = sys.argv[sys.argv.index("--fault") + 1:][:2]
    if kind == "incremental":
        text += "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.\n"
    elif kind == "total":
        rows = list(re.finditer(TOTAL_ROW, text, re.M))
        if not rows:
            sys.exit("no final congestion table to break")
        last = rows[-1]
        text = text[:last.start(2)] + "1" + text[last.end(2):]
    else:
        sys.exit(f"unknown fault {kind}")
    open(out_path, "w").write(text)
    sys.exit(0)

failures = []
totals = []
for table in re.split(r"\[INFO GRT-0096\] Final congestion report:", text)[1:]:
    match = re.search(TOTAL_ROW, table, re.M)
    if not match:
        failures.append("a final congestion table without a readable total row")
        continue
    totals.append(int(match.group(2)))
if not totals and not failures:
    failures.append("no final congestion table")
for index, total in enumerate(totals, 1):
    print(f"full global route {index}: overflow {total}")
    if total:
        failures.append(f"full global route {index} ends with an overflow of {total}")

incremental = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
print(f"incremental routes with gcell edges over capacity: {len(incremental)}")
for edges, tracks in incremental:
    failures.append(f"an incremental route leaves {edges} gcell edges over capacity by {tracks} tracks")

for failure in failures:
    print("FAIL", failure)
print(f"overflow check: {'FAIL' if failures else 'PASS'} ({log_path})")
sys.exit(1 if failures else 0)
