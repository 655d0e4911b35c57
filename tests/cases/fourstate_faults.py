#!/usr/bin/env python3
# Four-state check on RTL with a reset taken out or a register left unloaded

import argparse
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each case drops one register from the reset branch of one file, or leaves one register
# unloaded. A case with a design description runs on its files and defines.
CASES = {
    "fourstate_out_valid": {
        "file": "rtl/top/out_stage.sv",
        "old": "    if (!rst_n) begin\n      out_valid  <= 1'b0;\n",
        "new": "    if (!rst_n) begin\n",
        "fault": "out_valid of the output stage has no reset",
        "bench": "fourstate_top_tb",
        "units": ["lib", "carrier", "top"],
    },
    "fourstate_frame_time_high": {
        "file": "rtl/top/cfg_port.sv",
        "old": "      frame_time_high <= '0;\n",
        "new": "      ;\n",
        "fault": "the register that FRAME_TIME_HI reads has no reset",
        "bench": "fourstate_top_tb",
        "units": ["lib", "carrier", "top"],
    },
    "fourstate_underflow_flag": {
        "file": "rtl/carrier/carrier_regs.sv",
        "old": "      overflow_sticky  <= 1'b0;\n      underflow_sticky <= 1'b0;\n",
        "new": "      overflow_sticky  <= 1'b0;\n",
        "fault": "the sticky underflow flag of a carrier has no reset",
        "bench": "fourstate_carrier_tb",
        "units": ["lib", "carrier"],
    },
    "fourstate_b1k_write_data": {
        "file": "rtl/top_b1k/rxa_sram_1p_1024x64.sv",
        "old": "    wdata_q <= wdata;\n",
        "new": "",
        "fault": "the write-data registers of the 1024x64 bank never load, so every word written is unknown",
        "bench": "fourstate_top_tb",
        "design": "designs/rxa_top_b1k.json",
    },
}


def main():
    parser = argparse.ArgumentParser(description="The four-state check must fail on each broken RTL copy")
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--design", help="run the cases of this design description, not the checkout's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = {name: case for name, case in CASES.items() if case.get("design") == args.design}
    if not cases:
        print(f"fourstate faults: FAIL, no case for {args.design or 'the checkout'}")
        return 1
    missed = []
    for name, case in cases.items():
        folder = os.path.abspath(os.path.join(args.out, name))
        copy = os.path.join(folder, "rtl")
        if os.path.isdir(copy):
            shutil.rmtree(copy)
        shutil.copytree(os.path.join(ROOT, "rtl"), copy)

        # Take the reset out of the copy, once
        target = os.path.join(folder, case["file"])
        with open(target) as handle:
            text = handle.read()
        if text.count(case["old"]) != 1:
            print(f"fourstate faults: {name}: the reset to remove is not found once in {case['file']}")
            return 1
        with open(target, "w") as handle:
            handle.write(text.replace(case["old"], case["new"]))
        print(f"fourstate faults: {name}: {case['fault']} ({case['file']})", flush=True)

        # Run the level's testbench on the copy, which must fail
        sources = []
        defines = []
        if "design" in case:
            with open(os.path.join(ROOT, case["design"])) as handle:
                description = json.load(handle)
            sources = [os.path.join(folder, path) for path in description["files"]]
            for define in description.get("defines", []):
                defines += ["--define", define]
        for unit in case.get("units", []):
            sources += sorted(glob.glob(os.path.join(copy, unit, "*.sv")))
        bench = os.path.join(ROOT, "scripts", "signoff", case["bench"].replace("_tb", "_tb.sv"))
        command = (shlex.split(args.simulate) + ["--top", case["bench"]] + defines + ["--"] + args.models + sources
                   + [bench])
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        log = result.stdout + result.stderr
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(log)
        passed = result.returncode == 0 and any(
            line.startswith("FOURSTATE ") and line.endswith(" PASS") for line in log.splitlines())
        if passed:
            print(f"fourstate faults: {name}: MISSED, the check passed")
            missed.append(name)
            continue

        # A run that did not reach the bench's verdict, such as one that did not compile, proves nothing
        if not any(line.startswith("FOURSTATE ") and line.endswith(" FAIL") for line in log.splitlines()):
            print(f"fourstate faults: {name}: MISSED, the bench gave no verdict, see {folder}/run.log")
            missed.append(name)
            continue
        print(f"fourstate faults: {name}: failed as it must")
        for line in [l for l in log.splitlines() if l.startswith("fourstate:   ")][:3]:
            print(f"    {line.strip()}")

    if missed:
        print(f"fourstate faults: FAIL, the check was not seen to fail on {', '.join(missed)}")
        return 1
    print(f"fourstate faults: PASS, the check failed on all {len(cases)} broken copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
