#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import re
import sys
import time

from scan_netlist import NetlistError, read_cell_outputs, read_netlist

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_df\w+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*$")
SPARE = re.compile(r"^spare_\d{3,}_\S+$")
STEP_LIMIT = 100000
FAILURES_SHOWN = 20


class TraceError(Exception):
    pass


class Design:
    """Connectivity of a hierarchical netlist, walked by instance path."""

    def __init__(self, modules, cell_outputs, top):
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.top = top
        self.aliases = {}
        self.drivers = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        # Merge assigned nets, keeping a port name as the representative
        port_bits = set(module.port_bits())
        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                if a in port_bits:
                    parent[b] = a
                else:
                    parent[a] = b
        canonical = {net: find(net) for net in parent}
        self.aliases[module.name] = canonical

        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[canonical.get(bit, bit)] = ("port", bit)
        for inst in module.instances:
            for pin, output_bit, net in self.output_pins(inst):
                net = canonical.get(net, net)
                if net in drivers and not net.startswith("1'b"):
                    raise TraceError(f"{module.name}: net {net} has two drivers")
                drivers[net] = ("inst", inst, pin, output_bit)
        self.drivers[module.name] = drivers

    def output_pins(self, inst):
        if inst.master in self.modules:
            child = self.modules[inst.master]
            for port in child.ports:
                if child.direction.get(port) != "output" or port not in inst.pins:
                    continue
                formal = child.bits(port)
                actual = inst.pins[port]
                for bit, net in zip(formal, actual):
                    yield port, bit, net
        elif inst.master in self.cell_outputs:
            for pin in self.cell_outputs[inst.master]:
                for net in inst.pins.get(pin, []):
                    yield pin, pin, net
        else:
            raise TraceError(f"no model of cell {inst.master} (instance {inst.name})")

    def canonical(self, module, net):
        return self.aliases[module].get(net, net)

    def net_of(self, inst, pin):
        bits = inst.pins.get(pin, [])
        if len(bits) != 1:
            raise TraceError(f"pin {pin} of {inst.name} ({inst.master}) is not one connected bit")
        return bits[0]

    def child_port_net(self, inst, port_bit):
        """Net that a formal port bit of a child instance reaches in the parent."""
        name = port_bit.split("[")[0]
        child = self.modules[inst.master]
        formal = child.bits(name)
        actual = inst.pins.get(name)
        if actual is None or len(actual) != len(formal):
            raise TraceError(f"port {name} of {inst.name} is not fully connected")
        return actual[formal.index(port_bit)]


def hier_name(path, inst_name):
    names = [inst.name.lstrip("\\") for _, inst in path] + [inst_name.lstrip("\\")]
    return "/".join(names)


def trace_back(design, net, path, stop):
    """Follow a net back from a load through the hierarchy. stop(kind, ...) decides
    each step: it returns ('next', net, parity_change) to go on or ('end', value)."""
    parity = 0
    for _ in range(STEP_LIMIT):
        module = path[-1][0] if path else design.top
        net = design.canonical(module, net)
        if net.startswith("1'b"):
            return stop("constant", net, path, parity)[1]
        driver = design.drivers[module].get(net)
        if driver is None:
            return stop("undriven", net, path, parity)[1]
        if driver[0] == "port":
            if not path:
                return stop("top_port", driver[1], path, parity)[1]
            parent_path = path[:-1]
            inst = path[-1][1]
            net = design.child_port_net(inst, driver[1])
            path = parent_path
            continue
        _, inst, pin, output_bit = driver
        if inst.master in design.modules:
            path = path + [(inst.master, inst)]
            net = output_bit
            continue
        if BUFFER.match(inst.master):
            net = design.net_of(inst, "A")
            continue
        if INVERTER.match(inst.master):
            parity ^= 1
            net = design.net_of(inst, "A")
            continue
        verdict = stop("cell", inst, path, parity, pin)
        if verdict[0] == "end":
            return verdict[1]
        _, net, flip = verdict
        parity ^= flip
    raise TraceError(f"trace from {net} passes more than {STEP_LIMIT} cells")


def trace_chain(design, out_port, bit):
    elements = []
    start = {}

    def stop(kind, item, path, parity, pin=None):
        if kind == "top_port":
            start["port"] = item
            start["parity"] = parity
            return ("end", None)
        if kind in ("constant", "undriven"):
            raise TraceError(f"chain ends at {kind} net {item} after {len(elements)} flops")
        inst = item
        name = hier_name(path, inst.name)
        if SCAN_FLOP.match(inst.master):
            if pin not in ("Q", "Q_N"):
                raise TraceError(f"chain passes pin {pin} of {name}")
            elements.append(("flop", name, inst, path, pin == "Q_N"))
            return ("next", design.net_of(inst, "SCD"), 1 if pin == "Q_N" else 0)
        if LATCH.match(inst.master):
            elements.append(("lockup", name, inst, path, False))
            return ("next", design.net_of(inst, "D"), 0)
        raise TraceError(f"chain reaches {name} ({inst.master}, pin {pin}) after "
                         f"{sum(1 for e in elements if e[0] == 'flop')} flops from the output")

    out_net = f"{out_port}[{bit}]"
    trace_back(design, out_net, [], stop)
    elements.reverse()
    return start["port"], elements, start["parity"]


def every_flop(design, module_name=None, path=None):
    module = design.modules[module_name or design.top]
    path = path or []
    for inst in module.instances:
        if inst.master in design.modules:
            yield from every_flop(design, inst.master, path + [(inst.master, inst)])
        elif SCAN_FLOP.match(inst.master):
            yield hier_name(path, inst.name), inst, path
        elif PLAIN_FLOP.match(inst.master):
            yield hier_name(path, inst.name), inst, None


# Spare flops sit in reset with their scan inputs tied low, so they belong to no chain
def is_spare(inst):
    return bool(SPARE.match(inst.name.lstrip("\\")))


def every_scan_flop(design):
    for name, inst, path in every_flop(design):
        if not is_spare(inst):
            yield name, inst, path


def spare_flops(design):
    return [name for name, inst, _ in every_flop(design) if is_spare(inst)]


def enable_source(design, inst, path, cache):
    key = (id(inst), tuple(id(p[1]) for p in path))
    if key in cache:
        return cache[key]

    def stop(kind, item, path, parity, pin=None):
        if kind == "top_port":
            return ("end", item if parity == 0 else f"~{item}")
        if kind == "constant":
            return ("end", item)
        if kind == "undriven":
            return ("end", f"undriven {item}")
        return ("end", f"{hier_name(path, item.name)} ({item.master})")

    result = trace_back(design, design.net_of(inst, "SCE"), path, stop)
    cache[key] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell simulation models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--json")
    parser.add_argument("--include", help="chain constants for the testbench")
    parser.add_argument("--sdf", required=True, help="register output delays for the simulation")
    parser.add_argument("--registers-only", action="store_true", help="write the SDF alone")
    args = parser.parse_args()
    if not args.registers_only and not (args.json and args.include):
        parser.error("a trace needs --json and --include")

    began = time.time()
    modules = {}
    for path in args.netlist:
        print(f"scan trace: reading {path}", flush=True)
        modules.update(read_netlist(path))
    design = Design(modules, read_cell_outputs(args.cells), args.top)
    if args.registers_only:
        write_register_delays(design, args.sdf)
        print(f"scan trace: wrote {args.sdf}")
        return 0
    top = modules[args.top]
    if args.scan_out not in top.ranges and args.scan_out not in top.ports:
        raise TraceError(f"{args.top} has no port {args.scan_out}")
    out_bits = [int(bit.split("[")[1][:-1]) for bit in top.bits(args.scan_out)]
    out_bits.sort()

    # Trace every chain back from its output
    failures = []
    chains = []
    seen = {}
    enable_cache = {}
    for bit in out_bits:
        record = {"out": bit, "in": None, "length": 0, "lockups": 0, "inverted": 0,
                  "first": None, "last": None, "lockup_after": [], "error": None, "faults": []}
        chains.append(record)
        try:
            start, elements, inverted = trace_chain(design, args.scan_out, bit)
        except TraceError as error:
            record["error"] = str(error)
            failures.append(f"chain {bit}: {error}")
            continue
        in_match = re.match(rf"^{re.escape(args.scan_in)}\[(\d+)\]$", start)
        if not in_match:
            record["error"] = f"starts at port {start}"
            failures.append(f"chain {bit}: starts at port {start}, not {args.scan_in}")
            continue
        record["in"] = int(in_match.group(1))
        def fault(text):
            record["faults"].append(text)
            failures.append(f"chain {bit}: {text}")

        if record["in"] != bit:
            fault(f"starts at {start}, not {args.scan_in}[{bit}]")
        flops = [e for e in elements if e[0] == "flop"]
        record["length"] = len(flops)
        record["lockups"] = len(elements) - len(flops)
        record["inverted"] = inverted
        count = 0
        previous = None
        for kind, name, inst, path, _ in elements:
            if kind == "flop":
                count += 1
                if name in seen:
                    fault(f"{name} is also on chain {seen[name]}")
                seen[name] = bit
                source = enable_source(design, inst, path, enable_cache)
                if source != args.scan_enable:
                    fault(f"scan enable of {name} comes from {source}")
            else:
                if previous is None or previous[0] == "lockup":
                    fault(f"lockup latch {name} does not follow a flop")
                record["lockup_after"].append(count)
            previous = (kind, name)
        if flops:
            record["first"] = flops[0][1]
            record["last"] = flops[-1][1]
        if not flops:
            fault("no flops")

    # Every scan flop must be on one chain, and every flop a scan flop
    orphans = []
    plain = []
    total = 0
    for name, inst, path in every_scan_flop(design):
        if path is None:
            plain.append(name)
            continue
        total += 1
        if name not in seen:
            orphans.append(name)
    if orphans:
        failures.append(f"{len(orphans)} scan flops are on no chain, first {', '.join(orphans[:5])}")
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, first {', '.join(plain[:5])}")
    spares = spare_flops(design)

    # Report
    for record in chains:
        state = "FAIL" if record["error"] or record["faults"] else "ok"
        source = "no scan input" if record["in"] is None else f"{args.scan_in}[{record['in']}]"
        print(f"scan trace: chain {record['out']:2d} from {source}: "
              f"{record['length']} flops, {record['lockups']} lockup latches"
              f"{', inverted' if record['inverted'] else ''} {state}", flush=True)
    print(f"scan trace: {total} scan flops, {len(seen)} on chains, {len(plain)} without scan, "
          f"{len(spares)} spare flops left out, {time.time() - began:.1f} s")
    for failure in failures[:FAILURES_SHOWN]:
        print(f"scan trace: FAIL {failure}")
    if len(failures) > FAILURES_SHOWN:
        print(f"scan trace: FAIL {len(failures) - FAILURES_SHOWN} more faults, listed in {args.json}")

    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "scan_flops": total, "spare_flops": len(spares), "chains": chains,
                   "failures": failures}, handle, indent=1)

    # Chain constants for the testbench, traced chains only
    traced = [r for r in chains if r["error"] is None and r["in"] is not None]
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(traced)};\n")
        handle.write(f"localparam int SCAN_WIDTH = {len(out_bits)};\n")
        for key, field in (("CHAIN_IN", "in"), ("CHAIN_OUT", "out"), ("CHAIN_LENGTH", "length"),
                           ("CHAIN_LOCKUPS", "lockups"), ("CHAIN_INVERTED", "inverted")):
            values = ", ".join(str(r[field]) for r in traced) or "0"
            handle.write(f"localparam int {key} [{max(1, len(traced))}] = '{{{values}}};\n")
    write_register_delays(design, args.sdf)
    return 1 if failures else 0


# A zero-delay clock tree lets a register see its neighbour's new value at the same
# edge, depending on event order. A small clock-to-output delay on every register
# and latch takes that race away.
REGISTER_DELAY_NS = 0.1


def write_register_delays(design, path):
    masters = set()
    for module in design.modules.values():
        masters.update(inst.master for inst in module.instances)
    with open(path, "w") as handle:
        handle.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design.top}")\n (TIMESCALE 1ns)\n')
        for master in sorted(masters):
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                source = "(posedge CLK)"
            elif LATCH.match(master):
                source = "(negedge GATE_N)" if master.startswith("sg13g2_dll") else "(posedge GATE)"
            else:
                continue
            for pin in sorted(design.cell_outputs.get(master, ())):
                delay = f"({REGISTER_DELAY_NS})"
                handle.write(f' (CELL (CELLTYPE "{master}") (INSTANCE *)\n'
                             f'  (DELAY (ABSOLUTE (IOPATH {source} {pin} {delay} {delay}))))\n')
        handle.write(")\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, TraceError, OSError) as error:
        print(f"scan trace: FAIL {error}")
        sys.exit(1)
