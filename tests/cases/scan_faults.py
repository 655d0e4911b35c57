#!/usr/bin/env python3
# Scan shift check on broken netlists

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "signoff"))

from scan_chains import Design, TraceError, trace_chain  # noqa: E402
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


def carrier_cases(design, module, text):
    chain1 = flops_of(design, 1)
    chain2 = flops_of(design, 2)
    chain3 = flops_of(design, 3)
    skipped_to = chain1[101]
    return {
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


# The top's own chains pass the frame bank's wrapper, whose launch registers take the
# inverted clock in function mode
def top_cases(design, module, text, bank):
    for bit in range(len(module.bits("scan_out"))):
        try:
            _, elements, _ = trace_chain(design, "scan_out", bit)
        except TraceError:
            continue
        flops = [e for e in elements if e[0] == "flop" and not e[3] and e[1].startswith(bank)]
        if flops:
            break
    else:
        raise SystemExit(f"scan faults: no chain of the top passes a flop of {bank}")
    flop = flops[0][2]
    mux = instance_named(module, f"\\{bank}u_launch_clk_mux/u_cell")
    return {
        "scan_bank_enable_cut": (
            f"the scan enable of {flop.name} on chain {bit} is tied low",
            set_pins(text, flop, {"SCE": "1'b0"})),
        "scan_bank_launch_mux": (
            f"the launch clock mux of {bank} ignores scan_mode, so its registers shift on the falling edge",
            set_pins(text, mux, {"S": "1'b0"})),
    }


def main():
    parser = argparse.ArgumentParser(description="The scan shift check must fail on each broken netlist")
    parser.add_argument("--top", default="rxa_carrier", choices=["rxa_carrier", "rxa_top"])
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--bank", default="u_bank_c0_0/u_sram/", help="a frame bank's wrapper, for the top")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--primitives", action="append", default=[])
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.top == "rxa_top" and not args.partition_netlist:
        parser.error("the top needs --partition-netlist")

    with open(args.netlist) as handle:
        text = handle.read()
    modules = read_netlist(args.netlist)
    others = [args.partition_netlist] if args.top == "rxa_top" else []
    for path in others:
        modules.update(read_netlist(path))
    design = Design(modules, read_cell_outputs(args.cells), args.top)
    module = modules[args.top]

    # Pick the flops to break from the chains as stitched
    if args.top == "rxa_top":
        cases = top_cases(design, module, text, args.bank)
    else:
        cases = carrier_cases(design, module, text)

    # Run the whole check on each copy, which must fail
    missed = []
    for name, (fault, broken) in cases.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, f"{args.top}.v")
        with open(netlist, "w") as handle:
            handle.write(broken)
        print(f"scan faults: {name}: {fault}", flush=True)
        command = [sys.executable, os.path.join(ROOT, "scripts", "signoff", "scan_shift.py"),
                   "--top", args.top, "--simulate", args.simulate, "--out", folder]
        for path in [netlist] + others:
            command += ["--netlist", path]
        for path in args.cells:
            command += ["--cells", path]
        for path in args.primitives:
            command += ["--primitives", path]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        seen = [line for line in result.stdout.splitlines()
                if "FAIL" in line and not line.startswith("SCAN ")]
        # A case counts only where the trace or the shift itself failed, not a run that could not start
        judged = [line for line in result.stdout.splitlines()
                  if line.startswith("scan trace: FAIL") or line == "SCAN SHIFT FAIL"]
        if result.returncode == 0:
            print(f"scan faults: {name}: MISSED, the check passed")
            missed.append(name)
        elif not judged:
            print(f"scan faults: {name}: MISSED, the check did not run to a verdict, see {folder}/check.log")
            missed.append(name)
        else:
            print(f"scan faults: {name}: failed as it must")
            for line in seen[:4]:
                print(f"    {line.strip()}")
    if missed:
        print(f"scan faults: FAIL, the check was not seen to fail on {', '.join(missed)}")
        return 1
    print(f"scan faults: PASS, the check failed on all {len(cases)} broken netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
