#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Targets of the plan, by level
PLAN = {
    "rxa_carrier": {
        "utilization": 0.56,
        "outline": (799.68, 721.98),
        "chains": (4, 4),
        "chain_limit": 800,
        "min_layer": "Metal2",
        "max_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "clock_span": 40.0,
    },
    "rxa_top": {
        "utilization": 0.56,
        "outline": (3293.76, 1678.32),
        "chains": (1, 8),
        "chain_limit": 800,
        "min_layer": "Metal2",
        "max_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "clock_span": 100.0,
        "channel_top": "bank",
    },
    "rxa_top_b1k": {
        "utilization": 0.56,
        "outline": (3293.76, 1375.92),
        "chains": (1, 8),
        "chain_limit": 800,
        "min_layer": "Metal2",
        "max_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "clock_span": 100.0,
        "channel_top": "partition",
    },
}
# Frame banks of each top: count, instance name with the carrier, and the edge that each bank's
# pins face, by its index within the carrier where a carrier has several
BANKS = {
    "rxa_top": (16, re.compile(r"u_bank_c(\d)_(\d)"), {0: "north", 1: "south"}),
    "rxa_top_b1k": (4, re.compile(r"u_store_c(\d)/"), {0: "north"}),
}
UTILIZATION_TOLERANCE = 0.005
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIDE_TM2 = 5.0
WIDE_TM2_SPACING = 5.0
WIDE_TM2_RUN = 50.0
EDGE_TOLERANCE = 1.0
# Spare cells: spare_NNN_KIND_K, spare_NNN_tielo_K and spare_NNN_tiehi_free
SPARE = re.compile(r"^spare_(\d{3,})_(\S+)$")

SETTINGS = [
    "design_name", "tech_lef", "cell_lef", "macro_lefs", "target_utilization",
    "core_margin_x", "core_margin_y", "min_routing_layer", "max_routing_layer",
    "scan_chain_count", "scan_chain_limit", "scan_in_port", "scan_out_port",
    "sync_first_stage_pattern", "scan_flop_map", "lockup_latch_master",
    "capture_buffer_master", "frame_bank_master", "strap_layer",
    "spare_kinds", "spare_clock_pin", "spare_tie_low", "spare_tie_high", "spare_tie_fanout",
    "spare_sample_step", "spare_reach", "spare_clock", "spare_clusters",
]
OPTIONAL_SETTINGS = [
    "sram_halo", "macro_halo", "partition_master", "partition_channel",
    "power_layer", "port_row_count", "port_band_gap", "row_height",
    "clock_gate_pattern", "clock_root_gates", "spare_flop_min_y",
]


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0
        self.failed = []

    def report(self, name, passed, detail):
        print(f"  {'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        self.checks += 1
        if not passed:
            self.failures += 1
            self.failed.append(name)


# Settings of the flow, read by Tcl itself
def read_settings(level, carrier_lef):
    script = f"""
proc flow_env {{name {{default ""}}}} {{
  if {{[info exists ::env($name)] && $::env($name) ne ""}} {{ return $::env($name) }}
  return $default
}}
source {{{ROOT}/flow/{level}/setup.tcl}}
foreach name {{{' '.join(SETTINGS)}}} {{
  puts "$name\\t[string map {{"\\n" " "}} [set ::$name]]"
}}
foreach name {{{' '.join(OPTIONAL_SETTINGS)}}} {{
  if {{[info exists ::$name]}} {{ puts "$name\\t[string map {{"\\n" " "}} [set ::$name]]" }}
}}
foreach {{pattern entry}} $::clock_path_cells {{
  puts "clock_path\\t$pattern [lindex $entry 0] [lindex $entry 1]"
}}
"""
    env = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"))
    if carrier_lef:
        env["CARRIER_LEF"] = carrier_lef
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {level} unreadable: {result.stderr.strip()}")
    settings = {"clock_path": []}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "clock_path":
            pattern, pin, inverts = value.split()
            settings["clock_path"].append((pattern, pin, inverts == "1"))
        else:
            settings[name] = value
    return settings


# LEF macros: class, size and pins; and the sizes of the sites
def read_lef(path, masters, sites=None):
    text = open(path).read()
    if sites is not None:
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rects = [tuple(float(v) for v in r) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin_name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        masters[name] = {
            "class": kind.group(1) if kind else "CORE",
            "width": float(size.group(1)) if size else 0.0,
            "height": float(size.group(2)) if size else 0.0,
            "pins": pins,
        }


# DEF: die, components, pins, nets and supply shapes
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "special": [], "rows": []}

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((name, site, float(x) / units, float(y) / units, orient, int(count_x),
                               int(count_y), float(step_x) / units, float(step_y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        design["pins"][name.group(1)] = {
            "net": name.group(2),
            "layer": layer.group(1) if layer else None,
            "xy": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        # Read the connections ahead of the first property, since routed wires follow
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0])
        design["nets"][name.group(1)] = terms

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"- (\S+)", entry)
            if not name:
                continue
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                    r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", entry):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                design["special"].append((name.group(1), layer, float(width) / units,
                                          float(x1) / units, float(y1) / units,
                                          float(x2) / units, float(y2) / units))
    return design


def placed_box(component, masters):
    master, x, y, orient = component
    size = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        return (x, y, x + size["height"], y + size["width"])
    return (x, y, x + size["width"], y + size["height"])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Edge of a macro that its signal pins sit on, after orientation
def pin_edge(master, orient):
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            xs += [x1, x2]
            ys += [y1, y2]
    if not xs:
        return None
    width, height = master["width"], master["height"]
    if orient in ("FS", "S"):
        ys = [height - y for y in ys]
    if orient in ("FN", "S"):
        xs = [width - x for x in xs]
    if orient not in ("N", "FS", "S", "FN"):
        return None
    if max(ys) <= EDGE_TOLERANCE:
        return "south"
    if min(ys) >= height - EDGE_TOLERANCE:
        return "north"
    if max(xs) <= EDGE_TOLERANCE:
        return "west"
    if min(xs) >= width - EDGE_TOLERANCE:
        return "east"
    return "several"


def port_side(pin, die):
    if pin["xy"] is None:
        return "unplaced"
    x, y = pin["xy"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance <= EDGE_TOLERANCE else "inside"


def core_box(design, settings):
    die = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def check_settings(checker, level, settings):
    plan = PLAN[level]
    checker.report("target utilization setting", abs(float(settings["target_utilization"]) - plan["utilization"]) < 1e-9,
                   f"{float(settings['target_utilization']):.2f}, plan {plan['utilization']:.2f}")
    count = int(settings["scan_chain_count"])
    low, high = plan["chains"]
    checker.report("scan chain count setting", low <= count <= high, f"{count}, plan {low} to {high}")
    checker.report("scan chain limit setting", int(settings["scan_chain_limit"]) <= plan["chain_limit"],
                   f"{settings['scan_chain_limit']}, plan at most {plan['chain_limit']}")
    layers = f"{settings['min_routing_layer']} to {settings['max_routing_layer']}"
    checker.report("signal routing layers", settings["min_routing_layer"] == plan["min_layer"]
                   and settings["max_routing_layer"] == plan["max_layer"],
                   f"{layers}, plan {plan['min_layer']} to {plan['max_layer']}")


def check_utilization(checker, level, settings, design, masters):
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    own_macro_area = 0.0
    partition_area = 0.0
    partition = settings.get("partition_master")
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None:
            checker.report("utilization", False, f"no LEF for {component[0]} of {name}")
            return
        area = master["width"] * master["height"]
        if component[0] == partition:
            partition_area += area
        elif master["class"] == "BLOCK":
            own_macro_area += area
        elif master["class"] == "CORE":
            cell_area += area
    free = core_area - partition_area
    utilization = (cell_area + own_macro_area) / free
    target = PLAN[level]["utilization"]

    # The outline is sized for the netlist at the target, so a netlist that has grown or shrunk
    # by more than the tolerance fails here on its side
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    frozen = PLAN[level]["outline"]
    checker.report("outline frozen", abs(width - frozen[0]) < 0.01 and abs(height - frozen[1]) < 0.01,
                   f"{width:.2f} x {height:.2f} um, plan {frozen[0]:.2f} x {frozen[1]:.2f} um")
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    if utilization < low:
        side = f", under {100 * low:.1f}%"
    elif utilization > high:
        side = f", over {100 * high:.1f}%"
    else:
        side = ""
    checker.report("utilization at the floorplan", not side,
                   f"{100 * utilization:.2f}% ({cell_area:.0f} um2 of cells and {own_macro_area:.0f} um2 "
                   f"of SRAM over {free:.0f} um2), plan {100 * low:.1f}% to {100 * high:.1f}%{side}")


def macros_of(design, master_name):
    return sorted((name, c) for name, c in design["components"].items() if c[0] == master_name)


def check_macros(checker, level, settings, design, masters):
    core = core_box(design, settings)
    blocks = [(name, c) for name, c in design["components"].items()
              if masters[c[0]]["class"] == "BLOCK"]
    for name, component in blocks:
        box = placed_box(component, masters)
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 \
            and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        if not inside:
            checker.report("macro inside the core", False, f"{name} at {box}")
    clashes = [(a[0], b[0]) for i, a in enumerate(blocks) for b in blocks[i + 1:]
               if overlap(placed_box(a[1], masters), placed_box(b[1], masters))]
    checker.report("macros apart", not clashes, f"{len(blocks)} macros, {len(clashes)} overlaps")

    # Orientation: pins face the logic
    if level == "rxa_carrier":
        buffers = macros_of(design, settings["capture_buffer_master"])
        checker.report("capture buffer count", len(buffers) == 1, f"{len(buffers)}")
        for name, component in buffers:
            edge = pin_edge(masters[component[0]], component[3])
            checker.report("capture buffer pins face north", edge == "north",
                           f"{name} {component[3]}, pins {edge}")
            box = placed_box(component, masters)
            checker.report("capture buffer on the south core edge", abs(box[1] - core[1]) < 1e-3,
                           f"lower edge {box[1]:.2f}, core {core[1]:.2f}")
    else:
        count, pattern, faces = BANKS[level]
        banks = macros_of(design, settings["frame_bank_master"])
        checker.report("frame bank count", len(banks) == count, f"{len(banks)}")
        wrong = []
        for name, component in banks:
            match = pattern.search(name)
            if not match:
                wrong.append(f"{name} unnamed")
                continue
            index = int(match.group(2)) if pattern.groups > 1 else 0
            expected = faces[index % len(faces)]
            edge = pin_edge(masters[component[0]], component[3])
            if edge != expected:
                wrong.append(f"{name} {component[3]} pins {edge}")
        if len(faces) > 1:
            facing = "bank pins face their channel (0 and 2 north, 1 and 3 south)"
        else:
            facing = "bank pins face north"
        checker.report(facing, not wrong, "; ".join(wrong) if wrong else f"{len(banks)} banks")
        check_columns(checker, level, settings, design, masters, banks, pattern)


# Height of the row band between the south core edge and the partitions
def port_band(settings):
    rows = int(settings.get("port_row_count", 0))
    if rows == 0:
        return 0.0
    return rows * float(settings["row_height"]) + float(settings.get("port_band_gap", 0))


# Partitions in a row along the south side, above the port band, each under its bank column
def check_columns(checker, level, settings, design, masters, banks, pattern):
    core = core_box(design, settings)
    partitions = macros_of(design, settings["partition_master"])
    checker.report("partition count", len(partitions) == 4, f"{len(partitions)}")
    band = port_band(settings)
    boxes = {}
    for name, component in partitions:
        match = re.search(r"u_carrier(\d)", name)
        box = placed_box(component, masters)
        boxes[int(match.group(1))] = box
        checker.report(f"{name} on the port band", abs(box[1] - core[1] - band) < 1e-3,
                       f"lower edge {box[1]:.2f}, core {core[1]:.2f}, band {band:.2f}")
    order = [boxes[k][0] for k in sorted(boxes)]
    checker.report("partitions in carrier order west to east", order == sorted(order), f"{order}")
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1) if k + 1 in boxes]
    checker.report("channels between partitions at most 25 um",
                   all(0 < c <= 25.0 + 1e-6 for c in channels), ", ".join(f"{c:.2f}" for c in channels))
    misplaced = []
    for name, component in banks:
        carrier = int(pattern.search(name).group(1))
        box = placed_box(component, masters)
        column = boxes.get(carrier)
        if column is None or box[0] < column[0] or box[2] > column[2] or box[1] < column[3]:
            misplaced.append(name)
    checker.report("banks above their partition", not misplaced,
                   ", ".join(misplaced) if misplaced else f"{len(banks)} banks")

    # No cells in the plain channels, which end at the banks, or at the partitions' top where the
    # gap above them holds rows
    cells = [(n, c) for n, c in design["components"].items() if masters[c[0]]["class"] == "CORE"]
    lowest_bank = min(placed_box(c, masters)[1] for _, c in banks) if banks else core[3]
    intruders = 0
    for k in range(len(boxes) - 1):
        top = lowest_bank if PLAN[level]["channel_top"] == "bank" else min(boxes[k][3], boxes[k + 1][3])
        channel = (boxes[k][2], boxes[k][1], boxes[k + 1][0], top)
        intruders += sum(1 for _, c in cells if c[1] is not None and overlap(placed_box(c, masters), channel))
    checker.report("partition channels plain", intruders == 0, f"{intruders} cells in them")


def check_halos(checker, settings, design, masters):
    halo = float(settings.get("sram_halo", settings.get("macro_halo", 0)))
    blocks = [(n, placed_box(c, masters), c[0] == settings.get("partition_master"))
              for n, c in design["components"].items() if masters[c[0]]["class"] == "BLOCK"]
    inside = 0
    example = ""
    for name, component in design["components"].items():
        if masters[component[0]]["class"] != "CORE" or component[1] is None:
            continue
        box = placed_box(component, masters)
        for block_name, block, partition in blocks:
            # The port buffers stand in the band right below the partitions
            below = 0.0 if partition and port_band(settings) > 0 else halo
            grown = (block[0] - halo + 1e-3, block[1] - below + 1e-3, block[2] + halo - 1e-3, block[3] + halo - 1e-3)
            if overlap(box, grown):
                inside += 1
                example = example or f", such as {name} by {block_name}"
                break
    checker.report(f"no cells within {halo:g} um of a macro", inside == 0, f"{inside} cells{example}")
    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    checker.report("every instance placed", not unplaced, f"{len(unplaced)} unplaced")


# Sides of the ports
def expected_side(level, port):
    base = re.sub(r"\[\d+\]$", "", port)
    if level == "rxa_carrier":
        return "south" if base.startswith("rx_") else "north"
    if re.match(r"rx\d_", base):
        return "south"
    if base in ("frame_sync", "scan_in", "scan_mode", "scan_en"):
        return "west"
    if base == "scan_out":
        return "east"
    return "north"


def check_pins(checker, level, settings, design, masters):
    die = design["die"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong = [f"{n} {port_side(p, die)}" for n, p in signal_pins.items()
             if port_side(p, die) != expected_side(level, n)]
    checker.report("pin sides", not wrong and bool(signal_pins),
                   f"{len(signal_pins)} pins" + (f", wrong: {', '.join(wrong[:8])}" if wrong else ""))

    low = LAYERS.index(settings["min_routing_layer"])
    high = LAYERS.index(settings["max_routing_layer"])
    bad_layers = [f"{n} {p['layer']}" for n, p in signal_pins.items()
                  if p["layer"] not in LAYERS or not low <= LAYERS.index(p["layer"]) <= high]
    checker.report("signal pins on routing layers", not bad_layers, ", ".join(bad_layers[:8]) or "all")

    supply_layer = PLAN[level]["supply_layer"]
    supplies = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    checker.report(f"supply pins on {supply_layer}", len(supplies) >= 2
                   and all(p["layer"] == supply_layer for p in supplies.values()),
                   ", ".join(f"{n} {p['layer']}" for n, p in sorted(supplies.items())) or "none")
    above = [s for s in design["special"] if LAYERS.index(s[1]) > LAYERS.index(supply_layer)
             if s[1] in LAYERS]
    checker.report(f"no supply wires above {supply_layer}", not above, f"{len(above)} shapes")

    middle = (die[0] + die[2]) / 2
    span = PLAN[level]["clock_span"]
    clocks = ["clk_ref", "clk_div2", "clk_div4"] if level == "rxa_carrier" else ["clk_ref", "clk_div4_out"]
    far = [f"{c} at {signal_pins[c]['xy'][0]:.1f}" for c in clocks
           if c not in signal_pins or signal_pins[c]["xy"] is None
           or abs(signal_pins[c]["xy"][0] - middle) > span]
    checker.report("clock pins in the middle of the north edge", not far,
                   ", ".join(far) or f"within {span:.0f} um of {middle:.0f}")

    if level in BANKS:
        check_top_pins(checker, settings, design, masters, signal_pins)


def check_top_pins(checker, settings, design, masters, signal_pins):
    partitions = {int(re.search(r"u_carrier(\d)", n).group(1)): c
                  for n, c in macros_of(design, settings["partition_master"])}
    lanes_off = []
    for name, pin in signal_pins.items():
        match = re.match(r"out_data\[(\d+)\]$", name)
        if match and pin["xy"]:
            box = placed_box(partitions[int(match.group(1)) // 32], masters)
            if not box[0] <= pin["xy"][0] <= box[2]:
                lanes_off.append(name)
    checker.report("output lanes above their columns", not lanes_off, ", ".join(lanes_off[:8]) or "128 bits")

    # Receive pins straight below the partition's own pins
    master = masters[settings["partition_master"]]
    off = []
    count = 0
    for name, pin in signal_pins.items():
        match = re.match(r"rx(\d)_(.*)$", name)
        if not match:
            continue
        count += 1
        carrier, inner = int(match.group(1)), "rx_" + match.group(2)
        component = partitions[carrier]
        rects = master["pins"].get(inner, {}).get("rects", [])
        if not rects or pin["xy"] is None:
            off.append(name)
            continue
        x = component[1] + (rects[0][0] + rects[0][2]) / 2
        if abs(pin["xy"][0] - x) > 0.5:
            off.append(f"{name} at {pin['xy'][0]:.2f}, partition pin at {x:.2f}")
    checker.report("receive pins below their partition pins", not off and count == 80,
                   f"{count} pins" + (f", off: {'; '.join(off[:4])}" if off else ""))

    # Wide TopMetal2 lines keep 5 um apart where they run side by side for over 50 um
    lines = [s for s in design["special"] if s[1] == "TopMetal2"]
    shapes = []
    for net, layer, width, x1, y1, x2, y2 in lines:
        if y1 == y2:
            shapes.append((min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2, width))
        else:
            shapes.append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2), width))
    close = 0
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            if max(a[4], b[4]) <= WIDE_TM2:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            if (run_x > WIDE_TM2_RUN and 0 <= gap_y < WIDE_TM2_SPACING) or \
               (run_y > WIDE_TM2_RUN and 0 <= gap_x < WIDE_TM2_SPACING):
                close += 1
    widest = max((s[4] for s in shapes), default=0.0)
    checker.report("TopMetal2 wide-line spacing", bool(shapes) and close == 0,
                   f"{len(shapes)} lines, widest {widest:.2f} um, {close} pairs closer than {WIDE_TM2_SPACING:g} um")


# Scan chains, traced through the netlist of the placed DEF
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_nets = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_nets[pin] = net
                    self.loads[net].append(("PIN", pin))
                    continue
                master = masters[design["components"][inst][0]]
                direction = master["pins"].get(pin, {}).get("direction", "INPUT")
                self.pins_of[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst][0]


def clock_root(netlist, settings, inst):
    net = netlist.pins_of[inst].get("CLK")
    inverted = False
    for _ in range(64):
        if net is None:
            return ("unclocked", False)
        driver = netlist.driver.get(net)
        if driver is None:
            return (net, inverted)
        master = netlist.master(driver[0])
        entry = next((e for e in settings["clock_path"] if fnmatch.fnmatch(master, e[0])), None)
        if entry is None and fnmatch.fnmatch(master, settings.get("clock_gate_pattern", "")) \
                and driver[0] not in settings.get("clock_root_gates", "").split():
            entry = (master, "CLK", False)
        if entry is None:
            return (net, inverted)
        inverted ^= entry[2]
        net = netlist.pins_of[driver[0]].get(entry[1])
    return ("loop", inverted)


def next_scan_loads(netlist, net, scan_masters, latch, depth=0):
    found = []
    for inst, pin in netlist.loads.get(net, []):
        if inst == "PIN":
            found.append(("PIN", pin))
            continue
        master = netlist.master(inst)
        if master in scan_masters and pin == "SCD":
            found.append((inst, pin))
        elif master == latch and pin == "D":
            found.append((inst, pin))
        # Pass delay cells as well, since hold repair puts them on the scan paths of a routed level
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A" and depth < 64:
            out = netlist.pins_of[inst].get("Y") or netlist.pins_of[inst].get("X")
            if out:
                found += next_scan_loads(netlist, out, scan_masters, latch, depth + 1)
    return found


def check_chains(checker, level, settings, design, masters, used=()):
    netlist = Netlist(design, masters)
    scan_masters = set(settings["scan_flop_map"].split()[1::2])
    latch = settings["lockup_latch_master"]
    patterns = settings["sync_first_stage_pattern"].split()

    # A spare flop that an ECO took into use must be on a chain like any other
    def idle_spare(name):
        return SPARE.match(name) and name not in used

    flops = [n for n, c in design["components"].items() if c[0] in scan_masters and not idle_spare(n)]
    spare_flops = [n for n, c in design["components"].items() if c[0] in scan_masters and idle_spare(n)]
    count = int(settings["scan_chain_count"])
    limit = PLAN[level]["chain_limit"]
    seen = set()
    for k in range(count):
        scan_in = f"{settings['scan_in_port']}[{k}]"
        scan_out = f"{settings['scan_out_port']}[{k}]"
        net = netlist.port_nets.get(scan_in.replace("[", "\\[").replace("]", "\\]")) \
            or netlist.port_nets.get(scan_in)
        chain, problems = [], []
        previous = None
        ended = False
        while net is not None and len(chain) <= len(flops):
            loads = [l for l in next_scan_loads(netlist, net, scan_masters, latch) if l[0] != "PIN"]
            ports = [l[1] for l in next_scan_loads(netlist, net, scan_masters, latch) if l[0] == "PIN"]
            if not loads:
                ended = any(p.replace("\\", "") == scan_out for p in ports)
                break
            if len(loads) > 1:
                problems.append(f"fans out to {len(loads)} scan inputs after {previous}")
                break
            inst, pin = loads[0]
            if netlist.master(inst) == latch:
                if previous is None:
                    problems.append("starts on a lockup latch")
                net = netlist.pins_of[inst].get("Q")
                chain.append(("latch", inst))
                continue
            chain.append(("flop", inst))
            seen.add(inst)
            previous = inst
            net = netlist.pins_of[inst].get("Q")
        flop_names = [n for kind, n in chain if kind == "flop"]
        if not ended:
            problems.append(f"does not reach {scan_out}")
        if len(flop_names) > limit:
            problems.append(f"{len(flop_names)} flops, over {limit}")

        # Falling-edge flops first, and lockups where a rising flop hands over to another tree
        rising_seen = False
        lockups = 0
        for index, (kind, name) in enumerate(chain):
            if kind == "latch":
                lockups += 1
                continue
            root, falling = clock_root(netlist, settings, name)
            if falling and rising_seen:
                problems.append(f"falling-edge {name} after a rising-edge flop")
            rising_seen = rising_seen or not falling
            if index > 0 and chain[index - 1][0] == "flop":
                before = chain[index - 1][1]
                before_root, before_falling = clock_root(netlist, settings, before)
                if before_root != root and not before_falling:
                    problems.append(f"no lockup between {before} and {name}")
        if flop_names and any(fnmatch.fnmatch(flop_names[-1], p) for p in patterns):
            problems.append(f"ends on synchronizer first stage {flop_names[-1]}")
        checker.report(f"scan chain {k}", not problems,
                       f"{len(flop_names)} flops, {lockups} lockup latches"
                       + (f"; {'; '.join(problems[:4])}" if problems else ""))
    stitched = [n for n in flops if n in seen]
    chained_spares = [n for n in spare_flops if n in seen]
    passed = len(stitched) == len(flops) and bool(flops) and not chained_spares
    checker.report("every scan flop on a chain", passed,
                   f"{len(stitched)} of {len(flops)} flops stitched, {len(spare_flops)} spare flops left out"
                   + (f", {len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}"
                      if chained_spares else ""))


# Spare cells
def short_name(master):
    return master.split("_", 1)[1]


def spare_inputs(master, clock_pin):
    return [p for p, pin in master["pins"].items()
            if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL" and p != clock_pin]


def spare_outputs(master):
    return [p for p, pin in master["pins"].items() if pin["direction"] == "OUTPUT"]


def is_flop(master, settings):
    pin = master["pins"].get(settings["spare_clock_pin"])
    return pin is not None and pin["direction"] == "INPUT"


# Cells a cluster must hold, by name, with their masters. A cluster below
# spare_flop_min_y holds no flop.
def cluster_plan(index, settings, masters, flopless=False):
    words = settings["spare_kinds"].split()
    kinds = list(zip(words[0::2], (int(c) for c in words[1::2])))
    fanout = int(settings["spare_tie_fanout"])
    cells = {}
    inputs = 0
    for master, count in kinds:
        if flopless and is_flop(masters[master], settings):
            continue
        for k in range(count):
            cells[f"spare_{index}_{short_name(master)}_{k}"] = master
        inputs += count * len(spare_inputs(masters[master], settings["spare_clock_pin"]))
    for k in range(math.ceil(inputs / fanout)):
        cells[f"spare_{index}_tielo_{k}"] = settings["spare_tie_low"]
    cells[f"spare_{index}_{short_name(settings['spare_tie_high'])}_free"] = settings["spare_tie_high"]
    return kinds, cells


# Nearest distance along one row to any of the centres, at every point: the
# distance from x is min(x - c + a) over centres left of x and min(c - x + a)
# over those right of it, with a the centre's distance from the row
def row_distances(xs, y, centres):
    ordered = sorted((cx, abs(cy - y)) for cx, cy in centres)
    best = [math.inf] * len(xs)
    low = math.inf
    k = 0
    for i, x in enumerate(xs):
        while k < len(ordered) and ordered[k][0] <= x:
            low = min(low, ordered[k][1] - ordered[k][0])
            k += 1
        best[i] = x + low
    high = math.inf
    k = len(ordered) - 1
    for i in range(len(xs) - 1, -1, -1):
        while k >= 0 and ordered[k][0] >= xs[i]:
            high = min(high, ordered[k][1] + ordered[k][0])
            k -= 1
        best[i] = min(best[i], high - xs[i])
    return best


# Row points as the flow samples them: the middle of each row, every step um from half a step in.
# Short rows count too, such as those between the top's bank columns, although the flow puts no
# cluster on them.
def row_points(design, sites, step):
    rows = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise KeyError(f"no LEF size for site {site} of row {name}")
        width, height = sites[site]
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        xs = []
        point = x + step / 2
        while point < right:
            xs.append(point)
            point += step
        if xs:
            rows.append(((y + top) / 2, xs))
    return rows


def check_spares(checker, level, settings, design, masters, sites, used=()):
    clusters = defaultdict(dict)
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][name] = component
    cells = sum(len(c) for c in clusters.values())
    area = sum(masters[c[0]]["width"] * masters[c[0]]["height"]
               for cluster in clusters.values() for c in cluster.values())
    planned = int(settings["spare_clusters"])
    checker.report("spare cluster count", len(clusters) == planned,
                   f"{len(clusters)}, plan {planned} ({cells} cells, {area:.0f} um2)")
    if not clusters:
        return

    # Complete clusters
    flop_min_y = float(settings.get("spare_flop_min_y", 0.0))
    problems = []
    kinds = []
    sizes = set()
    flopless = 0
    for index in sorted(clusters):
        ys = [placed_box(c, masters)[1] for c in clusters[index].values() if c[1] is not None]
        low = bool(ys) and sum(ys) / len(ys) < flop_min_y
        flopless += low
        kinds, plan = cluster_plan(index, settings, masters, low)
        sizes.add(len(plan))
        present = clusters[index]
        missing = sorted(set(plan) - set(present))
        extra = sorted(set(present) - set(plan))
        wrong = sorted(n for n in plan if n in present and present[n][0] != plan[n])
        if missing:
            problems.append(f"spare_{index} lacks {', '.join(missing[:3])}")
        if extra:
            problems.append(f"spare_{index} has unplanned {', '.join(extra[:3])}")
        if wrong:
            problems.append(f"spare_{index} has {wrong[0]} as {present[wrong[0]][0]}, plan {plan[wrong[0]]}")
    checker.report("spare clusters complete", not problems,
                   f"{len(clusters)} clusters of {' or '.join(str(n) for n in sorted(sizes))} cells, "
                   f"{flopless} without a flop below {flop_min_y:g} um"
                   + (f"; {'; '.join(problems[:4])}" if problems else ""))

    # Reach of each kind from every row point, to the cell centres
    reach = float(settings["spare_reach"])
    rows = row_points(design, sites, float(settings["spare_sample_step"]))
    point_count = sum(len(xs) for _, xs in rows)
    print(f"{level}: spare reach over {point_count} row points of {len(rows)} of {len(design['rows'])} rows, "
          f"to the cell centres", flush=True)
    for master, _ in kinds:
        centres = []
        for cluster in clusters.values():
            for name, component in cluster.items():
                if component[0] == master and component[1] is not None:
                    box = placed_box(component, masters)
                    centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        worst, where, beyond = 0.0, None, 0
        flop = is_flop(masters[master], settings)
        for y, xs in rows:
            if flop and y < flop_min_y:
                continue
            for x, distance in zip(xs, row_distances(xs, y, centres)):
                if distance > reach:
                    beyond += 1
                if distance > worst:
                    worst, where = distance, (x, y)
        place = f" at ({where[0]:.1f}, {where[1]:.1f})" if where else ""
        checker.report(f"spare {short_name(master)} within {reach:g} um", bool(rows) and beyond == 0,
                       f"{len(centres)} cells, worst {worst:.1f} um{place}"
                       + (f", {beyond} of {point_count} points beyond" if beyond else ""))

    # Inputs on the cluster's tie-low nets, outputs free
    netlist = Netlist(design, masters)
    clock_pin = settings["spare_clock_pin"]
    tie_low = settings["spare_tie_low"]
    fanout = int(settings["spare_tie_fanout"])
    loose, driven, tie_problems = [], [], []
    tied_pins = 0
    tie_nets = set()
    flops = []
    in_use, idle_used = [], []
    for index, cluster in sorted(clusters.items()):
        for name, component in sorted(cluster.items()):
            master = masters[component[0]]
            connected = netlist.pins_of.get(name, {})
            if name in used:
                in_use.append(name)
                if not any(pin in connected for pin in spare_outputs(master)):
                    idle_used.append(name)
                continue
            if component[0] == tie_low:
                net = connected.get(spare_outputs(master)[0])
                loads = netlist.loads.get(net, []) if net else []
                if not loads or len(loads) > fanout:
                    tie_problems.append(f"{name} drives {len(loads)} loads")
                continue
            for pin in spare_outputs(master):
                if pin in connected:
                    driven.append(f"{name} {pin} on {connected[pin]}")
            if clock_pin in master["pins"] and master["pins"][clock_pin]["direction"] == "INPUT":
                flops.append(name)
            for pin in spare_inputs(master, clock_pin):
                net = connected.get(pin)
                driver = netlist.driver.get(net) if net else None
                if driver is None or netlist.master(driver[0]) != tie_low \
                        or not driver[0].startswith(f"spare_{index}_"):
                    loose.append(f"{name} {pin} on {net or 'no net'}"
                                 + (f" from {driver[0]}" if driver else ""))
                else:
                    tied_pins += 1
                    tie_nets.add(net)
    if used:
        unknown = sorted(set(used) - set(in_use))
        checker.report("spares in use by the ECO", not unknown and not idle_used,
                       f"{len(in_use)} of {len(used)} listed, left out of the checks below"
                       + (f"; not spare cells: {', '.join(unknown[:3])}" if unknown else "")
                       + (f"; output open: {', '.join(idle_used[:3])}" if idle_used else ""))
    checker.report("spare inputs on their cluster's tie-low nets", not loose,
                   f"{tied_pins} pins on {len(tie_nets)} nets"
                   + (f", {len(loose)} not, such as {'; '.join(loose[:3])}" if loose else ""))
    checker.report(f"spare tie-low nets of 1 to {fanout} loads", not tie_problems,
                   "; ".join(tie_problems[:4]) or f"{len(tie_nets)} nets")
    checker.report("spare outputs unconnected", not driven,
                   f"{len(driven)} connected" + (f", such as {'; '.join(driven[:3])}" if driven else ""))

    # Flop clocks from the planned net, through clock buffers only
    check_spare_clocks(checker, settings, netlist, flops)


def check_spare_clocks(checker, settings, netlist, flops):
    words = settings["spare_clock"].split()
    if words[0] == "port":
        root = netlist.port_nets.get(words[1])
        planned = f"port {words[1]}"
    else:
        root = netlist.pins_of.get(words[1], {}).get(words[2])
        planned = f"{words[1]} {words[2]}"
    if root is None:
        checker.report("spare flop clocks", False, f"no net on {planned}")
        return
    buffers = [(pattern, pin) for pattern, pin, inverts in settings["clock_path"] if not inverts]
    problems = []
    depths = []
    for flop in flops:
        net = netlist.pins_of.get(flop, {}).get(settings["spare_clock_pin"])
        depth = 0
        while net is not None and net != root and depth < 64:
            driver = netlist.driver.get(net)
            if driver is None:
                problems.append(f"{flop} on undriven {net}")
                break
            master = netlist.master(driver[0])
            entry = next((e for e in buffers if fnmatch.fnmatch(master, e[0])), None)
            if entry is None:
                problems.append(f"{flop} on {net} from {driver[0]} ({master})")
                break
            net = netlist.pins_of[driver[0]].get(entry[1])
            depth += 1
        else:
            if net == root:
                depths.append(depth)
            else:
                problems.append(f"{flop} clock {'unconnected' if net is None else 'deeper than 64 buffers'}")
    through = f", through {min(depths)} to {max(depths)} clock buffers" if depths else ""
    checker.report("spare flop clocks", not problems and bool(flops),
                   f"{len(depths)} of {len(flops)} flops on {root} of {planned}{through}"
                   + (f"; {'; '.join(problems[:3])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PLAN))
    parser.add_argument("--build", help="folder of the level's layout databases")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, default BUILD/1_floorplan.def")
    parser.add_argument("--placed-def", help="DEF after placement, default BUILD/5_detail_place.def")
    parser.add_argument("--lef", help="the partition's abstract, for the top")
    parser.add_argument("--used-spares", help="list of the spare cells that an ECO took into use")
    args = parser.parse_args()

    floorplan_def = args.floorplan_def or os.path.join(args.build or "", "1_floorplan.def")
    placed_def = args.placed_def or os.path.join(args.build or "", "5_detail_place.def")
    print(f"{args.level}: checking {floorplan_def} and {placed_def}", flush=True)
    checker = Checker()
    try:
        settings = read_settings(args.level, args.lef)
        masters = {}
        sites = {}
        for lef in [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split():
            read_lef(lef, masters, sites)
        check_settings(checker, args.level, settings)
        print(f"{args.level}: floorplan", flush=True)
        check_utilization(checker, args.level, settings, read_def(floorplan_def), masters)
        print(f"{args.level}: placement", flush=True)
        design = read_def(placed_def)
        check_macros(checker, args.level, settings, design, masters)
        check_halos(checker, settings, design, masters)
        check_pins(checker, args.level, settings, design, masters)
        print(f"{args.level}: scan", flush=True)
        used = open(args.used_spares).read().split() if args.used_spares else []
        if args.used_spares and not used:
            raise ValueError(f"{args.used_spares} lists no spare cell")
        check_chains(checker, args.level, settings, design, masters, used)
        print(f"{args.level}: spare cells", flush=True)
        check_spares(checker, args.level, settings, design, masters, sites, used)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError, IndexError) as error:
        checker.report("check ran", False, f"{type(error).__name__}: {error}")
    verdict = "passed" if checker.failures == 0 else f"failed {checker.failures} checks"
    print(f"{args.level}: floorplan check {verdict}", flush=True)
    failed = f" ({', '.join(checker.failed)})" if checker.failed else ""
    print(f"{'PASS' if checker.failures == 0 else 'FAIL'}  floorplan and scan of {args.level}: "
          f"{checker.failures} of {checker.checks} checks failed{failed} on {placed_def}", flush=True)
    return 0 if checker.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
