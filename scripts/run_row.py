"""One row of runs/runs.csv from the logs of a build: run_row.py BUILD RUN_ID."""
import datetime
import os
import re
import subprocess
import sys

build, run = sys.argv[1:3]


def read(path):
    path = os.path.join(build, path)
    return open(path).read() if os.path.exists(path) else ""


stage = "none"
wns = tns = hold = overflow = drc = ""
for name, pattern in (("place", r"^place: worst setup slack (\S+) ns, total negative slack (\S+) ns"),
                      ("cts", r"^cts: worst setup slack (\S+) ns, total negative slack (\S+) ns"),
                      ("route", r"^route: global routes, worst setup slack (\S+) ns, total negative slack (\S+) ns, worst hold slack (\S+) ns"),
                      ("final", r"^eco: final, worst setup slack (\S+) ns, total negative slack (\S+) ns, worst hold slack (\S+) ns")):
    text = read(f"{'final' if name == 'final' else name}/layout.log")
    match = re.search(pattern, text, re.M)
    if match:
        stage = name
        wns, tns = match.group(1), match.group(2)
        hold = match.group(3) if match.lastindex >= 3 else ""
        if name == "cts":
            hold_match = re.search(r"^cts: worst hold slack (\S+) ns", text, re.M)
            hold = hold_match.group(1) if hold_match else ""
route = read("route/layout.log")
match = re.search(r"GRT-0096.*?^Total\s+\d+\s+\d+\s+\S+\s+\S+ / +\S+ / +(\d+)", route, re.M | re.S)
if match:
    overflow = match.group(1)
violations = re.findall(r"Number of violations = (\d+)", read("final/layout.log") or route)
if violations:
    drc = violations[-1]
area = cells = ""
log = read("final/layout.log") or read("place/layout.log")
match = re.findall(r"Design area (\d+) um\^2", read("place/timing.rpt"))
if match:
    area = match[-1]
netlist = os.path.join(build, "views", "abiu_pca.v")
if os.path.exists(netlist):
    cells = str(sum(1 for line in open(netlist) if re.match(r"\s*sky130_\S+\s+\S+\s*\(", line)))
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
date = datetime.date.today().isoformat()
print(",".join([run, date, commit, stage, wns, tns, hold, overflow, drc, area, cells]))
