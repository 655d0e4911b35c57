#!/usr/bin/env python3
"""Floorplan check on a derivative top with one frame bank turned"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.path.join(ROOT, "build", "rxa_top_b1k"),
                    help="folder of the derivative's layout databases")
parser.add_argument("--lef", default=os.path.join(ROOT, "build", "rxa_carrier", "views", "rxa_carrier.lef"),
                    help="the partition's abstract")
args = parser.parse_args()
PLACED = os.path.join(args.build, "5_detail_place.def")
TURNED = os.path.join(args.build, "cases", "turned_frame_store_bank.def")
EXPECTED = "FAIL  bank pins face north"

# Turn carrier 1's bank upright, so that its pins face south toward the partition
print(f"reading {PLACED}", flush=True)
text = open(PLACED).read()
pattern = r"(- u_store_c1/u_sram/u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )FS( [;+])"
turned, count = re.subn(pattern, r"\1N\2", text)
if count != 1:
    print(f"expected one mirrored u_store_c1/u_sram/u_macro in {PLACED}, found {count}")
    sys.exit(1)
os.makedirs(os.path.dirname(TURNED), exist_ok=True)
open(TURNED, "w").write(turned)
print(f"wrote {TURNED}", flush=True)

# Run the check, which must fail on exactly that
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_top_b1k",
     "--build", args.build, "--lef", args.lef, "--placed-def", TURNED], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and EXPECTED in result.stdout:
    print("the check failed on the turned bank, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without '{EXPECTED}'")
sys.exit(1)
