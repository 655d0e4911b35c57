#!/usr/bin/env python3
"""Cone copy of a functional ECO."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

FLOP_TYPES = ["sg13g2_df*", "sg13g2_sdf*"]
REGISTER_TYPES = FLOP_TYPES + ["sg13g2_dlh*", "sg13g2_dll*"]
BOUNDARY_TYPES = REGISTER_TYPES + ["sg13g2_*lgcp*", "RM_*", "rxa_carrier"]
TIE_TYPES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER_TYPES = ["sg13g2_buf_*"]
SKIPPED_TYPES = ["$scopeinfo"]
SUPPLY_PINS = {"VDD", "VSS"}


def log(message):
    print(f"eco cones: {message}", flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def star_match(name, pattern):
    """Match with * as the only wildcard, as the sign-off's names do."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def db_name(name):
    """Name in the database, which escapes the brackets of every level."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def wrapper_paths(path, patterns):
    """Instance paths of the kept wrappers, whose netlists synthesis leaves as they are."""
    modules = json.load(open(path))["modules"]
    found = []
    stack = [("rxa_top", "")]
    while stack:
        module, prefix = stack.pop()
        for name, cell in modules[module]["cells"].items():
            if cell["type"] not in modules:
                continue
            path_name = f"{prefix}{name}"
            if matches(cell["type"], patterns):
                found.append(path_name + "/")
            else:
                stack.append((cell["type"], path_name + "/"))
    return found


class NewNetlist:
    """The resynthesized top, flattened, by bit."""

    def __init__(self, path, wrappers):
        self.wrappers = wrappers
        module = json.load(open(path))["modules"]["rxa_top"]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            if cell["type"] in SKIPPED_TYPES:
                continue
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[bit] = label
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        self.net_names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.net_names:
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.net_names[bit] = (label, net.get("hide_name", 0))

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"][pin]
        if len(bits) != 1:
            raise SystemExit(f"eco cones: {cell}/{pin} has {len(bits)} bits")
        return bits[0]

    def is_boundary(self, cell):
        kind = self.cells[cell]["type"]
        if matches(kind, BOUNDARY_TYPES) or cell.endswith("/u_cell"):
            return True
        return any(cell.startswith(prefix) for prefix in self.wrappers)

    def registers(self):
        return [name for name in self.cells if matches(self.cells[name]["type"], REGISTER_TYPES)]


class Database:
    """The frozen top's cells, pins and ports, as the dump wrote them."""

    def __init__(self, folder):
        self.cells = {}
        for line in open(f"{folder}/cells.tsv"):
            name, master, x, y, status = line.rstrip("\n").split("\t")
            self.cells[name] = (master, float(x), float(y), status)
        self.pins = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.net_type = {}
        for line in open(f"{folder}/pins.tsv"):
            cell, pin, direction, net, kind = line.rstrip("\n").split("\t")
            if pin in SUPPLY_PINS:
                continue
            self.pins[cell][pin] = net
            self.net_pins[net].append((cell, pin, direction))
            self.net_type[net] = kind
        self.ports = {}
        for line in open(f"{folder}/ports.tsv"):
            name, direction, net = line.rstrip("\n").split("\t")
            self.ports[name] = (direction, net)
            if net != "-":
                self.net_pins[net].append(("port", name, direction))

    def driver(self, net):
        for cell, pin, direction in self.net_pins[net]:
            if cell == "port" and direction == "INPUT":
                return ("port", pin)
            if cell != "port" and direction == "OUTPUT":
                return (cell, pin)
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin, direction in self.net_pins[net]
                if (cell != "port" and direction != "OUTPUT") or (cell == "port" and direction == "OUTPUT")]

    def place(self, cell):
        return self.cells[cell][1:3]

    def net_place(self, net):
        driver = self.driver(net)
        if driver and driver[0] != "port":
            return self.place(driver[0])
        points = [self.place(cell) for cell, pin in self.loads(net) if cell != "port"]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def buffered_nets(self, net):
        """The net and every net behind non-inverting buffers on it."""
        found = [net]
        index = 0
        while index < len(found):
            for cell, pin in self.loads(found[index]):
                if cell != "port" and matches(self.cells[cell][0], BUFFER_TYPES):
                    out = self.pins[cell].get("X")
                    if out and out not in found:
                        found.append(out)
            index += 1
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flattened JSON of the resynthesized top")
    parser.add_argument("--hierarchy", required=True, help="hierarchical JSON of the same netlist")
    parser.add_argument("--dump", required=True, help="folder of the frozen top's dump")
    parser.add_argument("--settings", required=True, help="JSON: changed registers, scan and fanout settings")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    args = parser.parse_args()
    settings = json.load(open(args.settings))
    wrappers = wrapper_paths(args.hierarchy, settings["wrapper_modules"])
    log(f"{len(wrappers)} wrapper instances kept as they are")
    new = NewNetlist(args.netlist, wrappers)
    db = Database(args.dump)

    # Pair the registers by name
    log("pairing registers")
    new_registers = new.registers()
    db_registers = {plain_name(name) for name, cell in db.cells.items()
                    if matches(cell[0], FLOP_TYPES) and not fnmatch.fnmatchcase(name, "scan_lockup_*")}
    added = sorted(name for name in new_registers if name not in db_registers)
    removed = sorted(name for name in db_registers if name not in set(new_registers))
    changed = sorted(name for name in new_registers
                     if any(star_match(name, pattern) for pattern in settings["changed_registers"]))
    for pattern in settings["changed_registers"]:
        if not any(star_match(name, pattern) for name in new_registers):
            raise SystemExit(f"eco cones: changed register pattern {pattern} matches no register")
    for name in changed:
        if name not in db_registers:
            raise SystemExit(f"eco cones: changed register {name} is not in the database")
    log(f"{len(added)} registers added, {len(changed)} changed, {len(removed)} removed")
    if removed:
        raise SystemExit(f"eco cones: registers missing from the new netlist: {removed[:8]}")
    for name in added:
        master = new.cells[name]["type"]
        if master not in settings["scan_twins"]:
            raise SystemExit(f"eco cones: new register {name} is a {master}, which has no scan twin")

    # Collect the fan-in cones of the new and changed registers, up to registers, ports and kept cells
    log("collecting cones")
    cone = []
    boundary_bits = {}
    seen = set()
    targets = [(name, pin) for name in changed for pin in ["D"]]
    for name in added:
        for pin, direction in new.cells[name]["port_directions"].items():
            if direction == "input" and pin != "CLK":
                targets.append((name, pin))
    stack = [new.pin_bit(name, pin) for name, pin in targets]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            boundary_bits[bit] = ("const", bit)
            continue
        driver = new.driver.get(bit)
        if driver is None:
            raise SystemExit(f"eco cones: bit {bit} ({new.net_names.get(bit)}) has no driver")
        cell, pin = driver
        if cell == "port":
            boundary_bits[bit] = ("port", pin)
            continue
        kind = new.cells[cell]["type"]
        if kind in TIE_TYPES:
            boundary_bits[bit] = ("const", TIE_TYPES[kind])
            continue
        if new.is_boundary(cell):
            boundary_bits[bit] = ("cell", cell, pin)
            continue
        if cell not in cone:
            cone.append(cell)
        for in_pin, direction in new.cells[cell]["port_directions"].items():
            if direction == "input":
                stack.extend(new.cells[cell]["connections"][in_pin])
    log(f"{len(cone)} cone cells, {len(boundary_bits)} boundary signals")

    # Map the boundary signals to the database's nets
    boundary_nets = {}
    for bit, source in boundary_bits.items():
        if source[0] == "port":
            direction, net = db.ports[source[1]]
            boundary_nets[bit] = net
        elif source[0] == "cell":
            cell, pin = source[1], source[2]
            if cell in added:
                boundary_nets[bit] = None
                continue
            name = db_name(cell)
            if name not in db.cells:
                raise SystemExit(f"eco cones: boundary cell {cell} is not in the database")
            net = db.pins[name].get(pin)
            if net is None:
                raise SystemExit(f"eco cones: {cell}/{pin} has no net in the database")
            boundary_nets[bit] = net

    # Reuse the database's own gates where a cone gate has the same kind and the same inputs, from
    # the boundary up, so that only logic whose function changed is copied
    log("matching cone gates to the database")
    functions = cell_functions(settings["liberty"].replace("$PDK_ROOT", os.environ["PDK_ROOT"]))
    target_bits = {new.pin_bit(name, pin) for name, pin in targets}
    matched = match_signatures(new, db, cone, target_bits, boundary_nets, functions, settings)
    for bit, net in matched.items():
        boundary_nets[bit] = net
        boundary_bits[bit] = ("matched", net)
    needed = []
    stack = [new.pin_bit(name, pin) for name, pin in targets]
    reached = set()
    while stack:
        bit = stack.pop()
        if bit in reached or isinstance(bit, str) or bit in boundary_bits:
            continue
        reached.add(bit)
        cell = new.driver[bit][0]
        if cell not in needed:
            needed.append(cell)
        for in_pin, direction in new.cells[cell]["port_directions"].items():
            if direction == "input":
                stack.extend(new.cells[cell]["connections"][in_pin])
    log(f"{len(matched)} cone nets found in the database, {len(needed)} of {len(cone)} gates to copy")
    cone = [cell for cell in cone if cell in set(needed)]

    # Estimate places from the loads, which lie in the units that the cones serve. The sources
    # weigh little, because some of them are far away (the partitions' read data), and a cell
    # placed between would pull its wires across the bank rows.
    log("estimating places")
    places = {}
    for name in changed:
        places[name] = db.place(db_name(name))
    movable = list(cone) + list(added)
    movable_set = set(movable)
    anchored = movable_set | set(changed)
    neighbours = defaultdict(list)
    for cell in movable:
        for pin, bits in new.cells[cell]["connections"].items():
            if pin == "CLK" and cell in added:
                continue
            direction = new.cells[cell]["port_directions"][pin]
            for bit in bits:
                if direction == "output":
                    for load, load_pin in new.loads.get(bit, []):
                        if load != cell and load in anchored:
                            neighbours[cell].append((1.0, "cell", load))
                elif bit in boundary_nets and boundary_nets[bit] is not None:
                    point = db.net_place(boundary_nets[bit])
                    if point:
                        neighbours[cell].append((settings["source_weight"], "fixed", point))
                else:
                    driver = new.driver.get(bit)
                    if driver and driver[0] != cell and driver[0] in movable_set:
                        neighbours[cell].append((settings["source_weight"], "cell", driver[0]))
    centre = settings["start_place"]
    for cell in movable:
        places[cell] = tuple(centre)
    for _ in range(100):
        for cell in movable:
            total = 0.0
            x = y = 0.0
            for weight, kind, item in neighbours[cell]:
                point = item if kind == "fixed" else places[item]
                total += weight
                x += weight * point[0]
                y += weight * point[1]
            if total > 0:
                places[cell] = (x / total, y / total)

    # Choose, for each load on a boundary signal, the nearest net behind its buffers with room
    fanout_cap = settings["fanout_cap"]
    extra_loads = defaultdict(int)

    def choose_net(net, point):
        best = None
        candidates = db.buffered_nets(net)
        if len(candidates) > 1 and any(cell == "port" for cell, pin, direction in db.net_pins[net]):
            candidates = candidates[1:]
        for candidate in candidates:
            loads = len(db.loads(candidate)) + extra_loads[candidate]
            where = db.net_place(candidate) or point
            key = (loads >= fanout_cap, distance(where, point))
            if best is None or key < best[0]:
                best = (key, candidate)
        extra_loads[best[1]] += 1
        return best[1]

    # Tie cells near each constant load
    ties = defaultdict(list)
    for name, cell in db.cells.items():
        if cell[0] in TIE_TYPES:
            net = db.pins[name].get(settings["tie_pins"][cell[0]])
            if net:
                ties[TIE_TYPES[cell[0]]].append(net)

    def choose_tie(value, point):
        best = None
        for net in ties[value]:
            loads = len(db.loads(net)) + extra_loads[net]
            key = (loads >= settings["tie_group_size"], distance(db.net_place(net), point))
            if best is None or key < best[0]:
                best = (key, net)
        if best is None or best[0][0]:
            raise SystemExit(f"eco cones: no tie net with room for constant {value} near {point}")
        extra_loads[best[1]] += 1
        return best[1]

    # Name the new nets
    new_nets = {}
    taken = set(db.net_pins) | set(db.cells)
    counter = [0]

    def new_net_for(bit):
        if bit not in new_nets:
            label, hidden = new.net_names.get(bit, (None, 1))
            driver = new.driver.get(bit)
            name = db_name(label) if label and not hidden and driver and driver[0] in added else None
            if name is None or name in taken or name in new_nets.values():
                counter[0] += 1
                name = f"{settings['prefix']}_n{counter[0]}"
            new_nets[bit] = name
        return new_nets[bit]

    # Give the new registers of each clock a leaf buffer of their own, a twin of a leaf buffer
    # on the parent net whose driver lies nearest, so that they arrive with that leaf
    # and no register of release 1.2 gains load on its leaf. The parent must drive leaf
    # buffers alone, so that the twin stands at a leaf's depth, and the twin stands beside the
    # parent's driver, so that the parent gains a short stub and its other leaves keep their time.
    clock_nets = {}
    leaf_buffers = []
    by_clock = defaultdict(list)
    for cell in added:
        bit = new.pin_bit(cell, "CLK")
        source = new.driver[bit]
        root = db.ports[source[1]][1] if source[0] == "port" else db.pins[db_name(source[0])][source[1]]
        by_clock[root].append(cell)
    for index, (root, cells) in enumerate(sorted(by_clock.items())):
        centre = (sum(places[c][0] for c in cells) / len(cells), sum(places[c][1] for c in cells) / len(cells))
        best = None
        for candidate in db.buffered_nets(root):
            sinks = [load for load in db.loads(candidate)
                     if load[0] != "port" and matches(db.cells[load[0]][0], FLOP_TYPES) and load[1] == "CLK"]
            driver = db.driver(candidate)
            if not sinks or driver is None or driver[0] == "port":
                continue
            parent = db.pins[driver[0]]["A"]
            if len(db.loads(parent)) + extra_loads[parent] >= settings["clock_fanout_cap"]:
                continue
            if any(load[0] == "port" or not matches(db.cells[load[0]][0], BUFFER_TYPES) for load in db.loads(parent)):
                continue
            key = distance(db.net_place(parent), centre)
            if best is None or key < best[0]:
                best = (key, driver[0], parent)
        if best is None:
            raise SystemExit(f"eco cones: no leaf buffer with room on its parent for the registers of {root}")
        key, twin, parent = best
        extra_loads[parent] += 1
        name = f"{settings['prefix']}_clock_leaf{index + 1}"
        leaf_buffers.append((name, db.cells[twin][0], db.net_place(parent), parent, f"{name}_net", twin))
        for cell in cells:
            clock_nets[cell] = f"{name}_net"
        log(f"{len(cells)} new registers on {name}, a twin of {plain_name(twin)} on {parent}")

    # Write the edit script
    log("writing the edit script")
    lines = ["# Generated by scripts/eco_cones.py from the resynthesized top and the frozen top's dump"]

    connections = []
    cell_names = {}
    for index, cell in enumerate(cone):
        cell_names[cell] = f"{settings['prefix']}_c{index + 1}"
        x, y = places[cell]
        lines.append(f"eco_cell {cell_names[cell]} {new.cells[cell]['type']} {x:.2f} {y:.2f}")
    for cell in added:
        cell_names[cell] = db_name(cell)
        x, y = places[cell]
        lines.append(f"eco_cell {{{cell_names[cell]}}} {settings['scan_twins'][new.cells[cell]['type']]} {x:.2f} {y:.2f}")
    for name, master, (x, y), parent, output, twin in leaf_buffers:
        lines.append(f"eco_cell {{{name}}} {master} {x:.2f} {y:.2f}")

    def net_of(bit, point):
        if isinstance(bit, str) or (bit in boundary_bits and boundary_bits[bit][0] == "const"):
            value = bit if isinstance(bit, str) else boundary_bits[bit][1]
            return choose_tie(value, point)
        if bit in boundary_nets and boundary_nets[bit] is not None:
            return choose_net(boundary_nets[bit], point)
        return new_net_for(bit)

    for cell in list(cone) + list(added):
        for pin, bits in new.cells[cell]["connections"].items():
            bit = bits[0]
            direction = new.cells[cell]["port_directions"][pin]
            if pin == "CLK" and cell in added:
                net = clock_nets[cell]
            elif direction == "output":
                net = new_net_for(bit)
            else:
                net = net_of(bit, places[cell])
            connections.append((cell_names[cell], pin, net))
        if cell in added:
            connections.append((cell_names[cell], "SCE", choose_net(db.ports[settings["scan_enable_port"]][1], places[cell])))
    loaded = sorted({net for cell, pin, net in connections if net in db.net_pins and pin not in ("CLK", "SCE")})
    lines[1:1] = ["set eco_loaded_nets {"] + [f"  {{{net}}}" for net in loaded] + \
        ["}", "eco_note_start_slack $eco_loaded_nets"]
    rewired = []
    for name in changed:
        bit = new.pin_bit(name, "D")
        net = new_net_for(bit) if bit not in boundary_nets else net_of(bit, places[name])
        rewired.append((db_name(name), "D", net, db.pins[db_name(name)]["D"]))
    for net in sorted(set(new_nets.values())):
        lines.append(f"eco_net {{{net}}}")
    for name, master, place, parent, output, twin in leaf_buffers:
        lines.append(f"eco_clock_net {{{output}}}")
        lines.append(f"eco_connect {{{name}}} A {{{parent}}}")
        lines.append(f"eco_connect {{{name}}} X {{{output}}}")
    for cell, pin, net in connections:
        lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
    for cell, pin, net, old in rewired:
        lines.append(f"eco_rewire {{{cell}}} {pin} {{{net}}}")

    # Stitch each new register into the nearest chain on its clock tree, after a register of that tree
    chains = scan_chains(db, settings)
    used = set()
    stitches = []
    for cell in added:
        clock_net = [net for c, pin, net in connections if c == cell_names[cell] and pin == "CLK"][0]
        for name, master, place, parent, output, twin in leaf_buffers:
            if clock_net == output:
                clock_net = parent
        root = clock_root(db, clock_net, settings)
        best = None
        for chain_index, chain in enumerate(chains):
            if len(chain) + sum(1 for s in stitches if s[0] == chain_index) >= settings["scan_chain_limit"]:
                continue
            for position, flop in enumerate(chain[:-1]):
                following = chain[position + 1]
                if ":" in flop or ":" in following or flop in used or following in used:
                    continue
                if settings["lockup_master"] in (db.cells[flop][0], db.cells[following][0]):
                    continue
                if clock_root(db, db.pins[flop]["CLK"], settings) != root:
                    continue
                if clock_root(db, db.pins[following]["CLK"], settings) != root:
                    continue
                key = distance(db.place(flop), places[cell])
                if best is None or key < best[0]:
                    best = (key, chain_index, position, flop, following)
        if best is None:
            raise SystemExit(f"eco cones: no chain on the tree of {cell}")
        key, chain_index, position, flop, successor = best
        used.update([flop, successor])
        stitches.append((chain_index, cell_names[cell], flop, successor))
        lines.append(f"eco_stitch {{{cell_names[cell]}}} {{{flop}}} {{{successor}}}")
    lines.append("")
    open(args.tcl, "w").write("\n".join(lines))

    report = {
        "registers_added": added,
        "registers_changed": changed,
        "cone_cells": len(cone),
        "clock_leaf_buffers": [{"name": name, "master": master, "parent": parent, "twin": plain_name(twin)}
                               for name, master, place, parent, output, twin in leaf_buffers],
        "new_nets": len(new_nets),
        "boundary_signals": len(boundary_bits),
        "stitches": [{"chain": c, "register": r, "after": a, "before": b, "length": len(chains[c]) + 1}
                     for c, r, a, b in stitches],
        "chain_lengths": [len(chain) for chain in chains],
        "rewired": [{"register": c, "old_net": old, "new_net": net} for c, pin, net, old in rewired],
    }
    json.dump(report, open(args.report, "w"), indent=2)
    log(f"wrote {args.tcl}: {len(cone)} cone cells, {len(added)} registers, {len(rewired)} rewired D pins, "
        f"{len(stitches)} stitches")


def cell_functions(liberty):
    """Output pin and Python expression of each combinational cell in a Liberty file."""
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        if "ff (" in body or "latch (" in body or "clock_gating_integrated_cell" in body:
            continue
        outputs = []
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            found = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if found and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                outputs.append((pin.group(1), found.group(1)))
        if len(outputs) == 1:
            pin, expression = outputs[0]
            python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[name] = (pin, python)
    return functions


def evaluate(expression, values, mask):
    return eval(expression, {"__builtins__": {}}, values) & mask


def match_signatures(new, db, cone, targets, boundary_nets, functions, settings):
    """Output bits of cone gates whose function equals a database net's, by random simulation of
    both netlists from the same boundary values. A function that is rarely 0 or rarely 1, such as
    a wide decode, is not matched, since a few patterns cannot tell it from another. The
    sign-off's equivalence check proves the result."""
    import random
    width = settings["signature_bits"]
    mask = (1 << width) - 1
    generator = random.Random(settings["signature_seed"])
    values = {}

    def source_value(net):
        if net not in values:
            values[net] = generator.getrandbits(width)
        return values[net]

    # Simulate the database's gates from every net that no gate drives
    gates = {}
    for cell, (master, x, y, status) in db.cells.items():
        if master in functions and master not in TIE_TYPES and not matches(master, BOUNDARY_TYPES):
            gates[cell] = master
    driver_gate = {}
    for cell in gates:
        pin = functions[gates[cell]][0]
        net = db.pins[cell].get(pin)
        if net:
            driver_gate[net] = cell
    for master, value in (("sg13g2_tielo", 0), ("sg13g2_tiehi", mask)):
        for cell, item in db.cells.items():
            if item[0] == master:
                for net in db.pins[cell].values():
                    values[net] = value
    db_value = {}

    def net_value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in db_value:
                stack.pop()
                continue
            cell = driver_gate.get(top)
            if cell is None:
                db_value[top] = source_value(top)
                stack.pop()
                continue
            pending = [other for pin, other in db.pins[cell].items()
                       if pin != functions[gates[cell]][0] and other not in db_value]
            if pending:
                stack.extend(pending)
                continue
            inputs = {pin: db_value[other] for pin, other in db.pins[cell].items()
                      if pin != functions[gates[cell]][0]}
            db_value[top] = evaluate(functions[gates[cell]][1], inputs, mask)
            stack.pop()
        return db_value[net]

    by_value = {}
    for net in list(driver_gate) + [n for n in values]:
        by_value.setdefault(net_value(net), []).append(net)

    # Simulate the cone from the boundary values, in the order of its inputs
    bit_value = {}
    for bit, net in boundary_nets.items():
        if net is not None:
            bit_value[bit] = net_value(net)

    def new_value(bit):
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        if bit in bit_value:
            return bit_value[bit]
        return None

    order = []
    seen = set()
    cone_set = set(cone)

    def visit(cell):
        stack = [(cell, False)]
        while stack:
            item, done = stack.pop()
            if done:
                order.append(item)
                continue
            if item in seen:
                continue
            seen.add(item)
            stack.append((item, True))
            for pin, bits in new.cells[item]["connections"].items():
                if new.cells[item]["port_directions"][pin] == "input":
                    driver = new.driver.get(bits[0])
                    if driver and driver[0] in cone_set and driver[0] not in seen:
                        stack.append((driver[0], False))

    for cell in cone:
        visit(cell)
    mapped = {}
    for cell in order:
        kind = new.cells[cell]["type"]
        if kind not in functions:
            continue
        pin_out, expression = functions[kind]
        inputs = {}
        for pin, bits in new.cells[cell]["connections"].items():
            if pin != pin_out:
                inputs[pin] = new_value(bits[0])
        if any(value is None for value in inputs.values()):
            continue
        bit = new.cells[cell]["connections"][pin_out][0]
        value = evaluate(expression, inputs, mask)
        bit_value[bit] = value
        candidates = by_value.get(value)
        ones = bin(value).count("1")
        balanced = settings["signature_least_ones"] <= ones <= width - settings["signature_least_ones"]
        if candidates and balanced:
            centre = settings["start_place"]
            mapped[bit] = min(candidates, key=lambda net: (distance(db.net_place(net) or centre, centre),
                                                           len(db.loads(net))))
    return mapped


SYMMETRIC = {"nand2", "nand3", "nand4", "nor2", "nor3", "nor4", "and2", "and3", "and4", "or2", "or3", "or4",
             "xor2", "xnor2"}


def family(master):
    """Kind of a gate without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def gate_key(kind, inputs):
    if kind.replace("sg13g2_", "") in SYMMETRIC:
        return (kind, tuple(sorted(net for pin, net in inputs)))
    return (kind, tuple(sorted(inputs)))


def match_gates(new, db, cone, boundary_nets, settings):
    """Output bits of cone gates that equal a database gate: same kind, same pins on the same nets,
    nets taken back through buffers and delay cells to their source."""
    path_cells = settings["scan_path_cells"][:1] + settings["scan_path_cells"][2:]

    def root(net):
        for _ in range(64):
            driver = db.driver(net)
            if driver is None or driver[0] == "port" or not matches(db.cells[driver[0]][0], path_cells):
                return net
            net = db.pins[driver[0]]["A"]
        return net

    index = {}
    for cell, (master, x, y, status) in db.cells.items():
        if matches(master, BOUNDARY_TYPES) or matches(master, path_cells) or master.startswith("sg13g2_fill") \
                or master in TIE_TYPES or master == "sg13g2_antennanp":
            continue
        pins = db.pins[cell]
        inputs = []
        outputs = []
        for pin, net in pins.items():
            direction = next(d for c, p, d in db.net_pins[net] if c == cell and p == pin)
            if direction == "OUTPUT":
                outputs.append((pin, net))
            else:
                inputs.append((pin, root(net)))
        if len(outputs) != 1:
            continue
        index.setdefault(gate_key(family(master), inputs), (outputs[0][0], outputs[0][1]))

    mapped = {}
    order = []
    seen = set()

    def visit(cell):
        if cell in seen:
            return
        seen.add(cell)
        for pin, bits in new.cells[cell]["connections"].items():
            if new.cells[cell]["port_directions"][pin] == "input":
                driver = new.driver.get(bits[0])
                if driver and driver[0] in cone_set:
                    visit(driver[0])
        order.append(cell)

    cone_set = set(cone)
    for cell in cone:
        visit(cell)
    for cell in order:
        kind = family(new.cells[cell]["type"])
        inputs = []
        output = None
        for pin, bits in new.cells[cell]["connections"].items():
            bit = bits[0]
            if new.cells[cell]["port_directions"][pin] == "output":
                output = (pin, bit)
                continue
            if bit in mapped:
                inputs.append((pin, root(mapped[bit])))
            elif bit in boundary_nets and boundary_nets[bit] is not None:
                inputs.append((pin, root(boundary_nets[bit])))
            else:
                inputs = None
                break
        if inputs is None or output is None:
            continue
        if matches(new.cells[cell]["type"], path_cells) and len(inputs) == 1:
            mapped[output[1]] = inputs[0][1]
            continue
        found = index.get(gate_key(kind, inputs))
        if found and found[0] == output[0]:
            mapped[output[1]] = found[1]
    return mapped


def scan_chains(db, settings):
    """Each chain's registers and lockup latches, from its scan input port to its scan output. A
    partition stands in a chain as its scan input pin and goes on from the scan output of that index."""
    successor = {}
    for cell, pins in db.pins.items():
        master = db.cells[cell][0]
        if master == settings["partition_master"]:
            sinks = [(f"{cell}:{pin}", pin) for pin in pins if pin.startswith("scan_in")]
        elif "SCD" in pins:
            sinks = [(cell, "SCD")]
        elif master == settings["lockup_master"]:
            sinks = [(cell, "D")]
        else:
            continue
        for sink, scan_pin in sinks:
            net = pins[scan_pin]
            for _ in range(32):
                driver = db.driver(net)
                if driver is None:
                    break
                source, pin = driver
                if source == "port":
                    successor[("port", pin)] = sink
                    break
                if matches(db.cells[source][0], settings["scan_path_cells"]):
                    net = db.pins[source][settings["scan_path_input"]]
                    continue
                key = f"{source}:{pin}" if db.cells[source][0] == settings["partition_master"] else source
                successor[key] = sink
                break
    chains = []
    for head in sorted(key for key in successor if isinstance(key, tuple)):
        chain = [successor[head]]
        while len(chain) < 100000:
            last = chain[-1]
            if ":" in last:
                cell, pin = last.split(":", 1)
                last = f"{cell}:{pin.replace('scan_in', 'scan_out')}"
            if last not in successor:
                break
            chain.append(successor[last])
        chains.append(chain)
    return chains


def clock_root(db, net, settings):
    """The first net up the clock path that a buffer, inverter or delay cell does not drive."""
    for _ in range(64):
        driver = db.driver(net)
        if driver is None or driver[0] == "port":
            return net
        master = db.cells[driver[0]][0]
        entry = None
        for pattern, pin in settings["clock_path_cells"].items():
            if fnmatch.fnmatchcase(master, pattern):
                entry = pin
        if fnmatch.fnmatchcase(master, settings["clock_gate_pattern"]) and plain_name(driver[0]) not in settings["clock_root_gates"]:
            entry = "CLK"
        if entry is None:
            return net
        net = db.pins[driver[0]][entry]
    raise SystemExit(f"eco cones: clock path of {net} is longer than 64 cells")


if __name__ == "__main__":
    main()
