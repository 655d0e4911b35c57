#!/usr/bin/env python3
# Scan shift check on broken netlists

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "signoff"))

from scan_chains import Design, trace_chain  # noqa: E402
from scan_netlist import read_cell_outputs, read_netlist  # noqa: E402


def text_name(name):
    """A net or instance name as the netlist writes it."""
    return name + " " if name.startswith("\\") else name


def instance_span(text, inst):
    head = re.compile(rf"^\s*{re.escape(inst.master)}\s+{re.escape(text_name(inst.name))}\s*\(", re.M)
    matches = list(head.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"scan faults: {len(matches)} matches of instance {inst.name}")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def set_pins(text, inst, changes):
    """Reconnect pins of one instance, each pin given its new net."""
    start, end = instance_span(text, inst)
    body = text[start:end]
    for pin, net in changes.items():
        body, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^)]*)\)", lambda _: f".{pin}({text_name(net)})", body)
        if count != 1:
            raise SystemExit(f"scan faults: pin {pin} of {inst.name} found {count} times")
    return text[:start] + body + text[end:]


def flops_of(design, chain):
    _, elements, _ = trace_chain(design, "scan_out", chain)
    return [element[2] for element in elements if element[0] == "flop"]


def instance_named(module, name):
    for inst in module.instances:
        if inst.name == name:
            return inst
    raise SystemExit(f"scan faults: no instance {name}")


def main():
    parser = argparse.ArgumentParser(description="The scan shift check must fail on each broken netlist")
    parser.add_argument("--netlist", required=True, help="the partition's netlist")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--primitives", action="append", default=[])
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = read_netlist(args.netlist)
    design = Design(modules, read_cell_outputs(args.cells), "rxa_carrier")
    module = modules["rxa_carrier"]

    # Pick the flops to break from the chains as stitched
    chain1 = flops_of(design, 1)
    chain2 = flops_of(design, 2)
    chain3 = flops_of(design, 3)
    skipped_to = chain1[101]
    cases = {
        "scan_skip": (
            f"{skipped_to.name} on chain 1 takes the scan input of the flop before it, "
            "so that flop drops off the chain",
            set_pins(text, skipped_to, {"SCD": chain1[100].pins["SCD"][0]})),
        "scan_enable_cut": (
            f"the scan enable of {chain2[50].name} on chain 2 is tied low",
            set_pins(text, chain2[50], {"SCE": "1'b0"})),
        "scan_swap": (
            f"the D and SCD nets of {chain3[200].name} on chain 3 are swapped",
            set_pins(text, chain3[200], {"D": chain3[200].pins["SCD"][0],
                                         "SCD": chain3[200].pins["D"][0]})),
        "scan_clock_mux": (
            "the receive clock mux ignores scan_mode, so the receive domain gets no test clock",
            set_pins(text, instance_named(module, "\\u_rx_clk_mux/u_cell"), {"S": "1'b0"})),
    }

    # Run the whole check on each copy, which must fail
    missed = []
    for name, (fault, broken) in cases.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "rxa_carrier.v")
        with open(netlist, "w") as handle:
            handle.write(broken)
        print(f"scan faults: {name}: {fault}", flush=True)
        command = [sys.executable, os.path.join(ROOT, "scripts", "signoff", "scan_shift.py"),
                   "--top", "rxa_carrier", "--netlist", netlist, "--simulate", args.simulate,
                   "--out", folder]
        for path in args.cells:
            command += ["--cells", path]
        for path in args.primitives:
            command += ["--primitives", path]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        seen = [line for line in result.stdout.splitlines()
                if "FAIL" in line and not line.startswith("SCAN ")]
        if result.returncode == 0:
            print(f"scan faults: {name}: MISSED, the check passed")
            missed.append(name)
        else:
            print(f"scan faults: {name}: failed as it must")
            for line in seen[:4]:
                print(f"    {line.strip()}")
    if missed:
        print(f"scan faults: FAIL, the check passed on {', '.join(missed)}")
        return 1
    print(f"scan faults: PASS, the check failed on all {len(cases)} broken netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
