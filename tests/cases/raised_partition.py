#!/usr/bin/env python3
"""Floorplan check on a partition raised off the port band"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.path.join(ROOT, "build", "rxa_top"),
                    help="folder of the top's layout databases")
parser.add_argument("--lef", default=os.path.join(ROOT, "build", "rxa_carrier", "views", "rxa_carrier.lef"),
                    help="the partition's abstract")
args = parser.parse_args()
PLACED = os.path.join(args.build, "5_detail_place.def")
RAISED = os.path.join(args.build, "cases", "raised_partition.def")
EXPECTED = "FAIL  u_carrier2 on the port band"

# Raise partition 2 by one row, so that it leaves the band
print(f"reading {PLACED}", flush=True)
text = open(PLACED).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"(- u_carrier2 rxa_carrier \+ \w+ \( -?\d+ )(-?\d+)( \) \w+)"
raised, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + round(3.78 * units)}{m.group(3)}", text)
if count != 1:
    print(f"expected one placed u_carrier2 in {PLACED}, found {count}")
    sys.exit(1)
os.makedirs(os.path.dirname(RAISED), exist_ok=True)
open(RAISED, "w").write(raised)
print(f"wrote {RAISED}", flush=True)

# Run the check, which must fail on exactly that
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_top",
     "--build", args.build, "--lef", args.lef, "--placed-def", RAISED], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and EXPECTED in result.stdout:
    print("the check failed on the raised partition, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without '{EXPECTED}'")
sys.exit(1)
