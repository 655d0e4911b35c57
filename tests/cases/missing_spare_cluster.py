#!/usr/bin/env python3
"""Floorplan check on a level with one spare cluster taken out"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_floorplan import (PLAN, SPARE, placed_box, read_def, read_lef, read_settings,  # noqa: E402
                             row_distances, row_points, short_name)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", default="rxa_carrier", choices=sorted(PLAN))
parser.add_argument("--build", help="folder of the level's layout databases, default build/LEVEL")
parser.add_argument("--def", dest="placed", help="DEF to break, default BUILD/5_detail_place.def")
parser.add_argument("--floorplan-def", help="floorplan DEF for the check, default BUILD/1_floorplan.def")
parser.add_argument("--lef", help="the partition's abstract, for the top")
parser.add_argument("--out", help="broken copy, default BUILD/cases/missing_spare_cluster.def")
parser.add_argument("--write-only", action="store_true", help="write the copy and leave the check to the caller")
args = parser.parse_args()
build = args.build or os.path.join(ROOT, "build", args.level)
placed = args.placed or os.path.join(build, "5_detail_place.def")
floorplan = args.floorplan_def or os.path.join(build, "1_floorplan.def")
out = args.out or os.path.join(build, "cases", "missing_spare_cluster.def")

# Find the cluster that leaves the farthest row point from the first kind once it is gone
print(f"reading {placed}", flush=True)
settings = read_settings(args.level, args.lef)
masters, sites = {}, {}
read_lef(settings["cell_lef"], masters, sites)
design = read_def(placed)
kind = settings["spare_kinds"].split()[0]
centres = {}
for name, component in design["components"].items():
    match = SPARE.match(name)
    if match and component[0] == kind:
        box = placed_box(component, masters)
        centres.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
if len(centres) < 2:
    print(f"{placed} holds {len(centres)} spare clusters with {kind}, too few to take one out")
    sys.exit(1)
rows = row_points(design, sites, float(settings["spare_sample_step"]))
worst = {}
for index in centres:
    others = [c for other, cells in centres.items() if other != index for c in cells]
    worst[index] = max(max(row_distances(xs, y, others)) for y, xs in rows)
removed = max(worst, key=worst.get)
print(f"taking out spare_{removed}, which leaves a row point {worst[removed]:.1f} um from {short_name(kind)}",
      flush=True)

# Delete its components, its pins on shared nets, and the nets left without pins
text = open(placed).read()
prefix = f"spare_{removed}_"


def rewrite(section, keep):
    global text
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
    entries = [e for e in re.split(r"(?<=;)\n", match.group(2)) if e.strip()]
    kept = [k for k in (keep(e) for e in entries) if k is not None]
    body = "\n".join(kept) + "\n"
    text = text[:match.start()] + f"{section} {len(kept)} ;\n{body}END {section}" + text[match.end():]
    return len(entries) - len(kept)


def keep_component(entry):
    return None if re.match(rf"\s*- {prefix}\S+ ", entry) else entry


def keep_net(entry):
    entry = re.sub(rf"\( {prefix}\S+ \S+ \)\s*", "", entry)
    head = entry.split(" + ", 1)[0]
    return entry if re.search(r"\( \S+ \S+ \)", head) else None


components = rewrite("COMPONENTS", keep_component)
nets = rewrite("NETS", keep_net)
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
open(out, "w").write(text)
print(f"wrote {out} without {components} components and {nets} nets", flush=True)
if args.write_only:
    sys.exit(0)

# Run the check, which must fail on the count and on the reach of that kind
command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", args.level,
           "--floorplan-def", floorplan, "--placed-def", out]
if args.lef:
    command += ["--lef", args.lef]
result = subprocess.run(command, capture_output=True, text=True)
print(result.stdout, end="")
planned = int(settings["spare_clusters"])
expected = [re.compile(rf"^  FAIL  spare cluster count: {len(centres) - 1}, plan {planned} ", re.M),
            re.compile(rf"^  FAIL  spare {short_name(kind)} within .* points beyond$", re.M)]
missed = [e.pattern for e in expected if not e.search(result.stdout)]
if result.returncode == 1 and not missed:
    print(f"the check failed on the missing cluster, on its count and on the reach of {short_name(kind)}, as it must")
    sys.exit(0)
print(f"the check gave {result.returncode} without lines matching {', '.join(repr(m) for m in missed)}")
sys.exit(1)
