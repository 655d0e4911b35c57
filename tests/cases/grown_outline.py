#!/usr/bin/env python3
"""Floorplan check on a partition whose die has grown"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.path.join(ROOT, "build", "rxa_carrier"),
                    help="folder of the partition's layout databases")
BUILD = parser.parse_args().build
PLACED = os.path.join(BUILD, "5_detail_place.def")
GROWN = os.path.join(BUILD, "cases", "grown_outline.def")
EXPECTED = "FAIL  outline frozen"

# Widen the die by 10 um to the east
print(f"reading {PLACED}", flush=True)
text = open(PLACED).read()
pattern = r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
grown, count = re.subn(pattern, lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + 10 * units} {m.group(4)} ) ;",
                       text, flags=re.M)
if count != 1:
    print(f"expected one DIEAREA line in {PLACED}, found {count}")
    sys.exit(1)
os.makedirs(os.path.dirname(GROWN), exist_ok=True)
open(GROWN, "w").write(grown)
print(f"wrote {GROWN}", flush=True)

# Run the check, which must fail on exactly that
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_carrier",
     "--build", BUILD, "--placed-def", GROWN, "--floorplan-def", GROWN], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and EXPECTED in result.stdout:
    print("the check failed on the grown outline, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without '{EXPECTED}'")
sys.exit(1)
