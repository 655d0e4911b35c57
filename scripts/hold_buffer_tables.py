#!/usr/bin/env python3
"""Tables of the top's hold buffers by stage, corner, clock pair and endpoint group"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
from cell_area import HOLD_MASTER, HOLD_NAME, SPARE_NAME, read_masters  # noqa: E402

STAGES = [
    ("5_detail_place", "port delay cells (detail place)", "shift"),
    ("6_clock_tree", "clock tree repair", "func"),
    ("7_global_route", "global route repair", "func"),
    ("9_eco", "ECO repair", "shift"),
]
MARGIN = 0.10
CORNERS = ("slow", "fast")


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)}


# Spare delay cells stand idle in their clusters and are left out
def is_hold(name, master):
    return bool(HOLD_NAME.search(name) or (HOLD_MASTER.match(master) and not SPARE_NAME.search(name)))


# Stage at which each hold buffer of the final layout first stands in a stage's DEF
def first_stages(build, level):
    stage_of = {}
    for stage, _, _ in STAGES:
        for name, master in read_components(f"{build}/{level}/{stage}.def").items():
            if is_hold(name, master) and name not in stage_of:
                stage_of[name] = stage
    return stage_of


# The ECO repairs function mode first, then shift mode: its first few new hold<N>
# names belong to the function-mode round, as many as that round's log line gives
def eco_function_cells(build, level, stage_of):
    log = open(f"{build}/{level}/logs/eco.log").read()
    # The function-mode round ends where the shift-mode scenes are first reported
    log = log.split("shift_slow", 1)[0]
    if "nothing to mend" in log:
        return set()
    found = re.search(r"Inserted (\d+) hold buffers", log)
    if not found:
        raise ValueError(f"{build}: no function-mode hold repair line in the ECO log")
    names = sorted((name for name, stage in stage_of.items()
                    if stage == "9_eco" and re.search(r"hold(\d+)$", name)),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    return set(names[:int(found.group(1))])


def read_paths(path):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        rows[(row["cell"], row["corner"])] = row
    return rows


def group_of(endpoint):
    name = re.sub(r"\[\d+\]", "", endpoint)
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    name = re.sub(r"u_carrier\d", "u_carrier*", name)
    name = re.sub(r"_c\d_\d", "_c*_*", name)
    name = re.sub(r"_c\d(/|$)", r"_c*\1", name)
    name = re.sub(r"scan_lockup_\d+_\d+", "scan_lockup", name)
    return name


def kind_of(endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    if "/" not in endpoint:
        return "output port"
    if endpoint.startswith("u_carrier"):
        return "partition inputs"
    if "/u_macro/" in endpoint:
        return "SRAM macro pins"
    if pin in ("SCD", "SCE") or "scan_lockup" in endpoint:
        return "scan chain"
    return "register data"


def branch_kind(branch):
    if branch == "free":
        return "free"
    if "clk_mux" in branch:
        return "bank mux"
    return "gated"


class Release:
    def __init__(self, label, build, level, paths_dir, masters):
        self.label = label
        final = read_components(f"{build}/{level}/final.def")
        self.stage_of = first_stages(build, level)
        self.eco_function = eco_function_cells(build, level, self.stage_of)
        self.cell_area = sum(masters[m][1] for n, m in final.items() if m in masters
                             and masters[m][0][0] == "CORE" and "SPACER" not in masters[m][0])
        self.area = {name: masters[final[name]][1] for name in self.stage_of}
        self.paths = {mode: read_paths(os.path.join(paths_dir, f"paths-{label}-{mode}.tsv"))
                      for mode in ("func", "shift")}
        missing = [name for name in self.stage_of if (name, "fast") not in self.paths["func"]]
        if missing:
            raise ValueError(f"{label}: {len(missing)} hold buffers have no path record, such as {missing[0]}")

    def mode_of(self, name):
        stage = self.stage_of[name]
        if name in self.eco_function:
            return "func"
        return {stage: mode for stage, _, mode in STAGES}[stage]

    def stage_label(self, name):
        if name in self.eco_function:
            return "ECO repair"
        return {stage: label for stage, label, _ in STAGES}[self.stage_of[name]]

    # Worst path of a buffer in the mode that inserted it, by the slack without the buffers
    def binding(self, name):
        rows = [self.paths[self.mode_of(name)][(name, corner)] for corner in CORNERS]
        rows = [row for row in rows if row["slack"] != "none"]
        if not rows:
            return None
        return min(rows, key=lambda row: float(row["slack_without"]))

    def need(self, name):
        rows = {corner: self.paths[self.mode_of(name)][(name, corner)] for corner in CORNERS}
        if any(row["slack"] == "none" for row in rows.values()):
            return "no timed path through it"
        without = {corner: float(row["slack_without"]) for corner, row in rows.items()}
        failing = [corner for corner in CORNERS if without[corner] < 0]
        if len(failing) == 2:
            return "both corners"
        if failing:
            return f"{failing[0]} corner only"
        if min(without.values()) < MARGIN:
            return f"margin only (0 to {MARGIN:.2f} ns)"
        return f"not needed (>= {MARGIN:.2f} ns at both)"


def add(table, key, release, area):
    table.setdefault(key, {}).setdefault(release, [0, 0.0])
    table[key][release][0] += 1
    table[key][release][1] += area


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def figure(entry):
    count, area = entry if entry else (0, 0.0)
    return f"{count} / {area:,.0f}"


def tables(releases, limit):
    labels = [release.label for release in releases]
    header_pair = [f"{label} (cells / um2)" for label in labels]
    out = []

    # By stage and mode
    table = {}
    for release in releases:
        for name in release.stage_of:
            add(table, (release.stage_label(name), release.mode_of(name)), release.label, release.area[name])
    order = [label for _, label, _ in STAGES]
    rows = [[stage, mode] + [figure(table[(stage, mode)].get(label)) for label in labels]
            for stage, mode in sorted(table, key=lambda key: (order.index(key[0]), key[1]))]
    totals = [sum(table[key].get(label, [0, 0])[1] for key in table) for label in labels]
    counts = [sum(table[key].get(label, [0, 0])[0] for key in table) for label in labels]
    rows.append(["total", ""] + [f"{count} / {total:,.0f} ({100 * total / release.cell_area:.2f}%)"
                                 for count, total, release in zip(counts, totals, releases)])
    out.append(rst_table("Hold buffers by the stage and mode that inserted them",
                         ["Stage", "Mode"] + header_pair, rows))

    # By corner that needed them
    table = {}
    for release in releases:
        for name in release.stage_of:
            add(table, (release.mode_of(name), release.need(name)), release.label, release.area[name])
    rows = [[mode, need] + [figure(table[(mode, need)].get(label)) for label in labels]
            for mode, need in sorted(table)]
    out.append(rst_table("Hold buffers by the corner at which their path fails without them",
                         ["Mode", "Slack without the buffers"] + header_pair, rows))

    # By clock pair and by the clock branches of launch and capture
    for title, key_of in (
            ("Hold buffers by launch and capture clock",
             lambda row: (row["launch_clock"], row["capture_clock"])),
            ("Hold buffers by the clock branch of launch and capture register",
             lambda row: (branch_kind(row["launch_branch"]), branch_kind(row["capture_branch"])))):
        table = {}
        for release in releases:
            for name in release.stage_of:
                row = release.binding(name)
                if row is not None:
                    add(table, (release.mode_of(name),) + key_of(row), release.label, release.area[name])
        rows = [list(key) + [figure(table[key].get(label)) for label in labels]
                for key in sorted(table, key=lambda key: (key[0], -max(v[1] for v in table[key].values())))]
        out.append(rst_table(title, ["Mode", "Launch", "Capture"] + header_pair, rows))

    # By endpoint kind and group, with the mean skew and slack without the buffers
    table = {}
    skew = collections.defaultdict(list)
    for release in releases:
        for name in release.stage_of:
            row = release.binding(name)
            if row is None:
                continue
            key = (release.mode_of(name), kind_of(row["endpoint"]), group_of(row["endpoint"]))
            add(table, key, release.label, release.area[name])
            skew[(key, release.label)].append((float(row["skew"]), float(row["slack_without"])))
    ranked = sorted(table, key=lambda key: -max(v[1] for v in table[key].values()))[:limit]
    rows = []
    for key in sorted(ranked, key=lambda key: (key[0], -max(v[1] for v in table[key].values()))):
        cells = list(key)
        for label in labels:
            values = skew.get((key, label))
            if values:
                cells.append(f"{figure(table[key].get(label))}, {sum(v[0] for v in values) / len(values):+.2f}"
                             f" / {min(v[1] for v in values):+.2f}")
            else:
                cells.append("-")
        rows.append(cells)
    out.append(rst_table(f"The {limit} largest endpoint groups: cells / um2, mean skew / worst slack without "
                         "the buffers (ns)", ["Mode", "Kind", "Endpoint group"] + labels, rows))
    kinds = {}
    for key in table:
        for label, entry in table[key].items():
            kinds.setdefault((key[0], key[1]), {}).setdefault(label, [0, 0.0])
            kinds[(key[0], key[1])][label][0] += entry[0]
            kinds[(key[0], key[1])][label][1] += entry[1]
    rows = [list(key) + [figure(kinds[key].get(label)) for label in labels] for key in sorted(kinds)]
    out.append(rst_table("Hold buffers by endpoint kind", ["Mode", "Kind"] + header_pair, rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=2, action="append", metavar=("LABEL", "BUILD"), required=True,
                        help="a release's label and build folder, oldest first")
    parser.add_argument("--level", default="rxa_top", help="the level's folder under each build folder")
    parser.add_argument("--paths", required=True, help="folder of paths-LABEL-MODE.tsv from hold_buffer_paths.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", type=int, default=24)
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    releases = []
    for label, build in args.release:
        print(f"reading {label} from {build}", flush=True)
        releases.append(Release(label, build, args.level, args.paths, masters))
        print(f"{label}: {len(releases[-1].stage_of)} hold buffers", flush=True)
    text = tables(releases, args.groups)
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text)
        print(f"wrote {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
