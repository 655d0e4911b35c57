#!/usr/bin/env python3
# Scan shift check of one level

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^scan shift: chain (\d+) \(.*\): (.*), (PASS|FAIL)$")


def run(command, log_path):
    print(f"scan shift: running {' '.join(command[:3])} ..., log {log_path}", flush=True)
    began = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, time.time() - began


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist")
    parser.add_argument("--top", required=True, choices=["rxa_carrier", "rxa_top"])
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then the partition's")
    parser.add_argument("--cells", action="append", required=True,
                        help="cell and macro simulation models that declare the pins")
    parser.add_argument("--primitives", action="append", default=[],
                        help="models read by the simulation only")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.cells + args.primitives:
        if not os.path.isfile(path):
            print(f"scan shift: FAIL {args.top}: missing input {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    report = os.path.join(out, "chains.json")
    sdf = os.path.join(out, "registers.sdf")

    # Trace the chains
    trace = [sys.executable, os.path.join(HERE, "scan_chains.py"), "--top", args.top,
             "--json", report, "--include", os.path.join(out, "scan_chains.svh"), "--sdf", sdf]
    for path in args.netlist:
        trace += ["--netlist", path]
    for path in args.cells:
        trace += ["--cells", path]
    trace_status, trace_seconds = run(trace, os.path.join(out, "trace.log"))
    with open(os.path.join(out, "trace.log")) as log:
        trace_text = log.read()
    print(trace_text, end="")
    if not os.path.isfile(report):
        print(f"scan shift: FAIL {args.top}: the trace wrote no report")
        return 1
    with open(report) as handle:
        chains = json.load(handle)["chains"]

    # Shift through every traced chain
    simulate = shlex.split(args.simulate) + ["--top", "scan_shift_tb", "--include", out,
                                             "--sdf", f"scan_shift_tb.dut={sdf}"]
    if args.top == "rxa_top":
        simulate += ["--define", "SCAN_TOP"]
    simulate += ["--"] + args.primitives + args.cells + args.netlist
    simulate.append(os.path.join(HERE, "scan_shift_tb.sv"))
    sim_status, sim_seconds = run(simulate, os.path.join(out, "shift.log"))
    results = {}
    passed_line = False
    with open(os.path.join(out, "shift.log")) as log:
        for line in log:
            line = line.rstrip("\n")
            match = RESULT.match(line)
            if (line.startswith("scan shift:") and not match) or line.startswith("SCAN SHIFT"):
                print(line)
            if match:
                results[int(match.group(1))] = (match.group(3), match.group(2))
            if line == "SCAN SHIFT PASS":
                passed_line = True

    # One line a chain: the trace's figures and the shift's verdict
    table = [f"{args.top}: {len(chains)} chains, trace {trace_seconds:.1f} s, shift {sim_seconds:.1f} s",
             f"{'chain':>5}  {'from':>4}  {'length':>6}  {'lockups':>7}  result"]
    failures = 0
    traced = [c for c in chains if c["error"] is None and c["in"] is not None]
    for record in chains:
        if record in traced:
            verdict = results.get(traced.index(record), ("FAIL", "no result from the shift"))
        else:
            verdict = ("FAIL", f"not traced: {record['error']}")
        state, note = verdict
        if record["faults"]:
            note = f"trace: {record['faults'][0]}" if state == "PASS" else f"{note}; trace: {record['faults'][0]}"
            state = "FAIL"
        if state != "PASS":
            failures += 1
        shown = "" if state == "PASS" else f"  {note}"
        source = "-" if record["in"] is None else record["in"]
        table.append(f"{record['out']:>5}  {source:>4}  {record['length']:>6}  {record['lockups']:>7}  {state}{shown}")

    ok = trace_status == 0 and sim_status == 0 and passed_line and failures == 0
    table.append(f"SCAN {args.top}: {'PASS' if ok else 'FAIL'}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n" + "\n".join(table[:-1]))
    if trace_status != 0:
        print(f"scan shift: the trace found faults, see {out}/trace.log")
    if sim_status != 0 or not passed_line:
        print(f"scan shift: the shift run ended with status {sim_status}, see {out}/shift.log")
    print(f"SCAN {args.top}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
