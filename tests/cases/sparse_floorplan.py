#!/usr/bin/env python3
"""Floorplan check on a partition too sparse for its target"""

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
FLOORPLAN = os.path.join(BUILD, "1_floorplan.def")
SPARSE = os.path.join(BUILD, "cases", "sparse_floorplan.def")
EXPECTED = re.compile(r"^  FAIL  utilization at the floorplan: .*, under 55\.5%$", re.M)

# Raise the north edge of the die by three rows, which takes the core about 0.9% under the target
print(f"reading {FLOORPLAN}", flush=True)
text = open(FLOORPLAN).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
sparse, count = re.subn(
    pattern, lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {m.group(3)} {int(m.group(4)) + round(3 * 3.78 * units)} ) ;",
    text, flags=re.M)
if count != 1:
    print(f"expected one DIEAREA line in {FLOORPLAN}, found {count}")
    sys.exit(1)
os.makedirs(os.path.dirname(SPARSE), exist_ok=True)
open(SPARSE, "w").write(sparse)
print(f"wrote {SPARSE}", flush=True)

# Run the check, which must fail on the low side
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_carrier",
     "--build", BUILD, "--floorplan-def", SPARSE], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and EXPECTED.search(result.stdout):
    print("the check failed on the sparse floorplan, under the window, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without a line matching '{EXPECTED.pattern}'")
sys.exit(1)
