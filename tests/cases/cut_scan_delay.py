#!/usr/bin/env python3
"""Floorplan check on a routed top with a scan chain cut behind a delay cell"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
parser.add_argument("--floorplan-def", required=True, help="the top's floorplan DEF")
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--out", required=True, help="folder for the broken DEF")
args = parser.parse_args()
CUT = os.path.join(args.out, "cut_scan_delay.def")
EXPECTED = re.compile(r"^  FAIL  scan chain \d+: .*does not reach scan_out", re.M)

# Find a delay cell that drives the scan input of a flop
print(f"reading {args.def_file}", flush=True)
text = open(args.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
cut = None
for entry in re.finditer(r"^\s*- (\S+) ([^;]*?)(?= \+ |;)", nets.group(1), re.M):
    terms = re.findall(r"\( (\S+) (\S+) \)", entry.group(2))
    delay = [inst for inst, pin in terms if pin == "X" and masters.get(inst, "").startswith("sg13g2_dlygate")]
    flops = [inst for inst, pin in terms if pin == "SCD" and masters.get(inst, "").startswith("sg13g2_sdf")]
    if delay and flops:
        cut = (entry.group(1), delay[0], flops[0], nets.start(1) + entry.start(2), nets.start(1) + entry.end(2))
        break
if cut is None:
    print(f"no delay cell drives a scan input in {args.def_file}")
    sys.exit(1)
net, delay, flop, start, end = cut
head = text[start:end].replace(f"( {flop} SCD )", "", 1)
os.makedirs(args.out, exist_ok=True)
open(CUT, "w").write(text[:start] + head + text[end:])
print(f"cut {flop} SCD off net {net}, driven by {delay} ({masters[delay]})", flush=True)
print(f"wrote {CUT}", flush=True)

# Run the check, which must fail on a chain
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_top",
     "--floorplan-def", args.floorplan_def, "--placed-def", CUT, "--lef", args.lef], capture_output=True, text=True)
print("\n".join(line for line in result.stdout.splitlines() if "FAIL" in line or "check " in line))
if result.returncode == 1 and EXPECTED.search(result.stdout):
    print("the check failed on the cut chain, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without a chain that stops short of its scan output")
sys.exit(1)
