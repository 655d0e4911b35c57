#!/usr/bin/env python3
"""Floorplan check on spare cells wired against the plan"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.path.join(ROOT, "build", "rxa_carrier"),
                    help="folder of the partition's layout databases")
parser.add_argument("--def", dest="placed", help="DEF to break, default BUILD/5_detail_place.def")
parser.add_argument("--out", help="broken copy, default BUILD/cases/broken_spare_wiring.def")
parser.add_argument("--write-only", action="store_true", help="write the copy and leave the check to the caller")
args = parser.parse_args()
PLACED = args.placed or os.path.join(args.build, "5_detail_place.def")
BROKEN = args.out or os.path.join(args.build, "cases", "broken_spare_wiring.def")

print(f"reading {PLACED}", flush=True)
text = open(PLACED).read()
clusters = sorted(set(re.findall(r"^\s*- (spare_\d{3,})_\S+ ", text, re.M)))
if len(clusters) < 5:
    print(f"{PLACED} holds {len(clusters)} spare clusters, too few for the faults")
    sys.exit(1)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
entries = [e for e in re.split(r"(?<=;)\n", nets.group(2)) if e.strip()]


def net_index(name):
    found = [k for k, e in enumerate(entries) if re.match(rf"\s*- {re.escape(name)}\s", e)]
    if len(found) != 1:
        print(f"found {len(found)} nets named {name} in {PLACED}")
        sys.exit(1)
    return found[0]


def detach(inst, pin):
    global entries
    pattern = rf"\( {re.escape(inst)} {re.escape(pin)} \)\s*"
    if not any(re.search(pattern, e) for e in entries):
        print(f"no net on {inst} {pin} in {PLACED}")
        sys.exit(1)
    entries = [re.sub(pattern, "", e) for e in entries]


def attach(net, inst, pin):
    k = net_index(net)
    entries[k] = re.sub(rf"^(\s*- {re.escape(net)}) ", rf"\1 ( {inst} {pin} ) ", entries[k], count=1)


# Leave an inverter input open
first, second, third, fourth, fifth = clusters[:5]
detach(f"{first}_inv_2_0", "A")

# Hang every load of a second tie-low net on the first, so it drives 16 and the other none
k = net_index(f"{second}_low_1")
loads = re.findall(r"\( (spare_\S+) (\S+) \)", entries[k].split(" + ", 1)[0])
for inst, pin in loads:
    if pin != "L_LO":
        detach(inst, pin)
        attach(f"{second}_low_0", inst, pin)

# Use a spare buffer to drive a NAND input
detach(f"{third}_nand2_1_0", "A")
entries.append(f"    - {third}_used ( {third}_buf_2_0 X ) ( {third}_nand2_1_0 A ) + USE SIGNAL ;")

# Clock a spare flop from its tie-low net
detach(f"{fourth}_sdfrbpq_1_0", "CLK")
attach(f"{fourth}_low_3", f"{fourth}_sdfrbpq_1_0", "CLK")

# Write the copy without the free tie-high of the fifth cluster
body = "\n".join(entries) + "\n"
broken = text[:nets.start()] + f"NETS {len(entries)} ;\n{body}END NETS" + text[nets.end():]
components = re.search(r"^COMPONENTS (\d+) ;\n", broken, re.M)
broken, count = re.subn(rf"^\s*- {fifth}_tiehi_free .*;\n", "", broken, flags=re.M)
if count != 1:
    print(f"found {count} free tie-high cells of {fifth}")
    sys.exit(1)
broken = broken.replace(components.group(0), f"COMPONENTS {int(components.group(1)) - 1} ;\n", 1)
os.makedirs(os.path.dirname(os.path.abspath(BROKEN)), exist_ok=True)
open(BROKEN, "w").write(broken)
print(f"wrote {BROKEN}", flush=True)
if args.write_only:
    sys.exit(0)

# Run the check, which must fail on each fault
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "rxa_carrier",
     "--floorplan-def", os.path.join(args.build, "1_floorplan.def"), "--placed-def", BROKEN],
    capture_output=True, text=True)
print(result.stdout, end="")
expected = [
    rf"^  FAIL  spare clusters complete: .*{fifth} lacks {fifth}_tiehi_free",
    rf"^  FAIL  spare inputs on their cluster's tie-low nets: .*{first}_inv_2_0 A on no net",
    rf"^  FAIL  spare tie-low nets of 1 to 8 loads: .*{second}_tielo_0 drives 16 loads; {second}_tielo_1 drives 0",
    rf"^  FAIL  spare outputs unconnected: 1 connected, such as {third}_buf_2_0 X on {third}_used$",
    rf"^  FAIL  spare flop clocks: .*{fourth}_sdfrbpq_1_0 on {fourth}_low_3 from {fourth}_tielo_3",
]
missed = [e for e in expected if not re.search(e, result.stdout, re.M)]
if result.returncode == 1 and not missed:
    print("the check failed on every wiring fault of the spare cells, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without lines matching {', '.join(repr(m) for m in missed)}")
sys.exit(1)
