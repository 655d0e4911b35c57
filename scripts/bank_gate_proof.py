#!/usr/bin/env python3
# Bank launch gate proof against release 1.7

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ROOT / "tests" / "proofs"
RELEASE = "471a9b8"

# Files of release 1.7 that the gate changed, read under module names with a suffix
RELEASE_FILES = [
    "rtl/lib/rxa_sram_1p_256x64.sv",
    "rtl/top/frame_bank.sv",
    "rtl/top/bank_writer.sv",
    "rtl/top/bank_reader.sv",
    "rtl/top_b1k/rxa_sram_1p_1024x64.sv",
    "rtl/top_b1k/frame_store.sv",
]
RENAMED = re.compile(r"\b(rxa_sram_1p_256x64|frame_bank|bank_writer|bank_reader|rxa_sram_1p_1024x64|frame_store)\b")

# Miters and the RTL files of each copy, below the RTL folder
COLUMNS = {
    "pair0": ("bank_pair0_miter", ["lib/rxa_sram_1p_256x64.sv", "top/frame_bank.sv", "top/bank_writer.sv",
                                   "top/bank_reader.sv"]),
    "pair1": ("bank_pair1_miter", ["lib/rxa_sram_1p_256x64.sv", "top/frame_bank.sv", "top/bank_writer.sv",
                                   "top/bank_reader.sv"]),
    "store": ("frame_store_miter", ["top_b1k/rxa_sram_1p_1024x64.sv", "top_b1k/frame_store.sv"]),
}
SHARED = ["lib/rxa_clock_gate.sv", "lib/rxa_clock_mux.sv"]
MODES = {"function": "1'b0", "scan": "1'b1"}

# Steps of the proof, four to a clk_ref cycle. Induction closes well within this depth.
DEPTH = 24
LIMIT_S = 1800


def release_copy(work):
    """Write release 1.7's files with renamed modules, and return them."""
    folder = work / "release"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in RELEASE_FILES:
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise SystemExit(f"bank gate proof: FAIL, no {path} at {RELEASE}: {shown.stderr.strip()}")
        target = folder / ("release_" + Path(path).name)
        target.write_text(RENAMED.sub(lambda match: match.group(1) + "_release", shown.stdout))
        files.append(target)
    return files


def job(work, name, rtl, release, column, mode):
    miter, units = COLUMNS[column]
    release_files = [file for file in release if file.name.replace("release_", "") in {Path(unit).name for unit in units}]
    sources = [rtl / unit for unit in SHARED + units]
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        raise SystemExit(f"bank gate proof: FAIL, no {', '.join(missing)}")
    cells = [PROOFS / "bank_gate_cells.sv", PROOFS / "bank_gate_miter.sv"]
    harness = PROOFS / "bank_gate_harness.v"

    # The release copy's files carry a prefix, so every file keeps its name in the job's folder
    listed = release_files + sources + cells + [harness]
    names = [file.name for file in listed]
    slang = " ".join(names[:-1])
    text = (f"[options]\nmode prove\ndepth {DEPTH}\nmulticlock on\n\n"
            f"[engines]\nsmtbmc yices\n\n"
            f"[script]\n"
            f"read_slang --top {miter} --single-unit --ignore-assertions {slang}\n"
            f"read_verilog -formal -DMITER={miter} -DSCAN_MODE={MODES[mode]} {names[-1]}\n"
            f"prep -top bank_gate_harness\n\n"
            f"[files]\n" + "".join(f"{target} {file}\n" for target, file in zip(names, listed)))
    path = work / f"{name}.sby"
    path.write_text(text)
    return path


def prove(work, name, sby):
    start = time.time()
    log = work / f"{name}.log"
    with open(log, "w") as out:
        try:
            code = subprocess.run(["sby", "-f", "-d", str(work / name), str(sby)], stdout=out,
                                  stderr=subprocess.STDOUT, timeout=LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            return "undecided", f"no verdict within {LIMIT_S} s", log
    text = log.read_text()
    seconds = time.time() - start
    if code == 0 and "successful proof by k-induction" in text and "DONE (PASS" in text:
        return "proved", f"proved by {DEPTH}-step induction in {seconds:.0f} s", log
    failed = re.findall(r"failed assertion \S*?(macro_pins|paired_registers)\S* at \S+ step (\d+)", text)
    if "DONE (FAIL" in text and "counterexample trace [basecase]" in text:
        where = ", ".join(f"{check} at step {step}" for check, step in failed) or "an assertion"
        return "difference", f"counterexample, {where}", log
    return "undecided", f"no verdict (sby exit {code})", log


def main():
    parser = argparse.ArgumentParser(description="Prove the gated frame-bank columns equal to release 1.7's at the macro pins")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build" / "bank-gate-proof"))
    parser.add_argument("--modes", default="function,scan")
    parser.add_argument("--expect-difference", action="store_true")
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    release = release_copy(work)
    modes = args.modes.split(",")
    unknown = [mode for mode in modes if mode not in MODES]
    if unknown:
        raise SystemExit(f"bank gate proof: FAIL, unknown mode {', '.join(unknown)}")

    status = 0
    for mode in modes:
        for column in COLUMNS:
            name = f"{column}-{mode}"
            print(f"bank gate proof: {name}, {rtl} against release {RELEASE}", flush=True)
            verdict, text, log = prove(work, name, job(work, name, rtl, release, column, mode))
            wanted = "difference" if args.expect_difference else "proved"
            result = "PASS" if verdict == wanted else "FAIL"
            found = ", as the fault case must" if args.expect_difference and verdict == "difference" else ""
            print(f"bank gate proof: {name}: {result}, {text}{found} (log {log})", flush=True)
            if result == "FAIL":
                status = 1
    goal = "every column differs from release 1.7" if args.expect_difference else "every column equal to release 1.7"
    print(f"bank gate proof: {'PASS' if status == 0 else 'FAIL'}, {goal} in {', '.join(modes)} mode")
    return status


if __name__ == "__main__":
    sys.exit(main())
