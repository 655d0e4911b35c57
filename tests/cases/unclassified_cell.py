#!/usr/bin/env python3
"""Area record on a partition with a cell of no known kind, and with a stage missing"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
STAGES = ["1_floorplan", "2_scan_swap", "3_global_place", "4_scan_stitch", "5_detail_place", "6_clock_tree",
          "7_global_route", "8_detail_route", "9_eco"]
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build with rxa_carrier's stage DEFs")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "cases", "unclassified_cell"))
args = parser.parse_args()
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [os.path.join(kit, "sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell.lef"),
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]


def run_record(build):
    command = [sys.executable, os.path.join(ROOT, "scripts", "area_record.py"), "stages", "--level", "rxa_carrier",
               "--build", build, "--netlist", os.path.join(args.build, "synth", "rxa_carrier", "rxa_carrier.v"),
               "--margins", "4.80", "3.78"] + [word for lef in lefs for word in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result


# Link the stages, and copy the last with a buffer that no step names so
case = os.path.join(args.out, "rxa_carrier")
os.makedirs(case, exist_ok=True)
for stage in STAGES[:-1]:
    link = os.path.join(case, f"{stage}.def")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(args.build, "rxa_carrier", f"{stage}.def")), link)
last = os.path.join(args.build, "rxa_carrier", f"{STAGES[-1]}.def")
print(f"reading {last}", flush=True)
text = open(last).read()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header:
    print(f"no COMPONENTS section in {last}")
    sys.exit(1)
spare = "    - spare_cell_0 sg13g2_buf_1 + PLACED ( 100320 400680 ) N ;\n"
text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + 1} ;\n" + spare + text[header.end():])
open(os.path.join(case, f"{STAGES[-1]}.def"), "w").write(text)
print(f"wrote {case}/{STAGES[-1]}.def with spare_cell_0", flush=True)

# The record must stop on that cell
failed = 0
result = run_record(args.out)
if result.returncode == 1 and "unclassified: spare_cell_0 (sg13g2_buf_1)" in result.stdout:
    print("the record stopped on spare_cell_0, as it must")
else:
    print(f"the record gave {result.returncode} without naming spare_cell_0")
    failed = 1

# And on a stage that is not there
os.remove(os.path.join(case, "6_clock_tree.def"))
result = run_record(args.out)
if result.returncode == 1 and re.search(r"cannot read DEF .*6_clock_tree\.def", result.stdout):
    print("the record stopped on the missing clock-tree stage, as it must")
else:
    print(f"the record gave {result.returncode} without naming the missing stage")
    failed = 1
sys.exit(failed)
