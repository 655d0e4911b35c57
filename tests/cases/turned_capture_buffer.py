#!/usr/bin/env python3
"""Floorplan check on a capture buffer turned the wrong way"""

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
TURNED = os.path.join(BUILD, "cases", "turned_capture_buffer.def")
EXPECTED = "FAIL  capture buffer pins face north"

# Turn the capture buffer upright, so that its pins face the south edge
print(f"reading {PLACED}", flush=True)
text = open(PLACED).read()
pattern = r"(- \S*u_capture_buffer\S* RM_IHPSG13_2P_256x32_c2_bm_bist \+ \w+ \( -?\d+ -?\d+ \) )FS"
turned, count = re.subn(pattern, r"\1N", text)
if count != 1:
    print(f"expected one mirrored capture buffer in {PLACED}, found {count}")
    sys.exit(1)
os.makedirs(os.path.dirname(TURNED), exist_ok=True)
open(TURNED, "w").write(turned)
print(f"wrote {TURNED}", flush=True)

# Run the check, which must fail on exactly that
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_carrier",
     "--build", BUILD, "--placed-def", TURNED], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and EXPECTED in result.stdout:
    print("the check failed on the turned capture buffer, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without '{EXPECTED}'")
sys.exit(1)
