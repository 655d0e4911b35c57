#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "mutants"

# Each group holds the mutated unit and its readers, in two copies. The units in front of it,
# which the mutation cannot reach, are shared by both copies.
TIMER = ["rtl/lib/rxa_reset_sync.sv", "rtl/top/ref_timer.sv"]
RESETS = ["rtl/lib/rxa_sync.sv", "rtl/lib/rxa_reset_sync.sv", "rtl/top/reset_gen.sv"]
GROUPS = {
    "align": (TIMER + ["rtl/top/align_ctrl.sv"], "align_ctrl", ["rxa_reset_sync", "ref_timer"]),
    "writer": (TIMER + ["rtl/top/bank_writer.sv"], "writer_group", ["rxa_reset_sync", "ref_timer"]),
    "timer": (TIMER, "ref_timer", ["rxa_reset_sync"]),
    "loop": (RESETS + ["rtl/top/ref_timer.sv", "rtl/carrier/sample_feeder.sv", "rtl/carrier/farrow_interp.sv",
                       "rtl/carrier/rate_loop.sv", "rtl/carrier/carrier_regs.sv"],
             "loop_group", ["reset_gen", "ref_timer"]),
    "frame": (RESETS + ["rtl/top/ref_timer.sv", "rtl/top/align_ctrl.sv", "rtl/top/out_stage.sv",
                        "rtl/top/cfg_port.sv"],
              "frame_group", ["reset_gen"]),
    "config": (RESETS + ["rtl/top/ref_timer.sv", "rtl/top/cfg_port.sv"], "cfg_port", ["reset_gen", "ref_timer"]),
}

# Registers compared inside a group in place of the outputs behind them. The interpolator's datapath
# to smp_data is a pipeline without feedback from these registers alone, so equal registers in every
# cycle, from one power-up state, give an equal smp_data.
OBSERVED = {
    "loop": ["u_farrow_interp.window_i[0]", "u_farrow_interp.window_q[0]", "u_farrow_interp.mu_taken",
             "u_farrow_interp.phase_toggle"],
}

# Mutant, group and time limit in seconds. m00 is the caught cfg_port mutant, and m90 to m93 are
# faults of our own, one for each other check, which must end in a counterexample as well.
PROOFS = {
    "m01": ("loop", 600),
    "m03": ("timer", 600),
    "m11": ("writer", 600),
    "m12": ("align", 600),
    "m22": ("loop", 600),
    "m25": ("frame", 900),
    "m00": ("config", 600),
    "m90": ("loop", 600),
    "m91": ("timer", 600),
    "m92": ("writer", 600),
    "m93": ("align", 600),
    "m25-unwrapped": ("frame", 1800),
}

# Where the difference stays in a few registers for a while, every other register of the mutant
# copy is driven from its partner and the two next states are proved equal. Where invariants are
# given, k-induction runs beside the reachability proof. They state when the mutated registers
# may differ, in a module of tests/mutants whose ports are tied to the named wires. Mutant, the
# registers that may differ, induction depth, invariant module and port map. m90 forces an
# advance of 1 in place of 0, which the proof must find. m25-unwrapped is mutant 25 with the
# assumption, in its invariant module, that the reference time stays below 2^47.
RESET_PORTS = {
    "rst_ref_n": "rst_ref_n", "sync_stage1": "u_reset_gen.u_div2_sync.stage1",
    "sync_stage2": "u_reset_gen.u_div2_sync.stage2", "started": "started", "ref_time": "ref_time",
    "phase_toggle": "gold.u_farrow_interp.phase_toggle", "active": "gold.u_farrow_interp.active",
}
ADVANCE_PORTS = dict(RESET_PORTS, advance_gold="gold.u_rate_loop.advance",
                     advance_mutant="mutant.u_rate_loop.advance")
ERROR_PORTS = dict(RESET_PORTS, count="gold.u_farrow_interp.count", enable="gold.u_carrier_regs.enable",
                   error_valid_gold="gold.u_rate_loop.error_valid",
                   error_valid_mutant="mutant.u_rate_loop.error_valid")
FRAME_PORTS = {
    "rst_ref_n": "rst_ref_n", "sync_stage1": "u_reset_gen.u_div4_sync.stage1",
    "sync_stage2": "u_reset_gen.u_div4_sync.stage2", "ref_time": "gold.u_ref_timer.ref_time",
    "frame_seen_gold": "gold.u_ref_timer.frame_seen", "frame_seen_mutant": "mutant.u_ref_timer.frame_seen",
    "frame_time": "gold.u_ref_timer.frame_time", "out_valid": "gold.u_out_stage.out_valid",
    "skid_valid": "gold.u_out_stage.skid_valid", "out_frame_gold": "gold.u_out_stage.out_frame",
    "out_frame_mutant": "mutant.u_out_stage.out_frame", "skid_frame_gold": "gold.u_out_stage.skid_frame",
    "skid_frame_mutant": "mutant.u_out_stage.skid_frame", "state": "gold.u_align_ctrl.state",
    "fill_count": "gold.u_align_ctrl.fill_count", "read_delay": "gold.u_cfg_port.read_delay",
    "set_index": "gold.u_align_ctrl.set_index", "enable": "gold.u_cfg_port.enable",
    "cfg_in_ready": "gold.u_cfg_port.cfg_in_ready", "top_write": "gold.u_cfg_port.top_write",
    "phase": "gold.u_cfg_port.phase", "header": "gold.u_cfg_port.header",
}
FRAME_DIFFERING = ["u_ref_timer.frame_seen", "u_out_stage.out_frame", "u_out_stage.skid_frame"]
INVARIANTS = {
    "m01": (["u_rate_loop.advance"], 4, "m01_invariants", ADVANCE_PORTS),
    "m22": (["u_rate_loop.error_valid"], 12, "m22_invariants", ERROR_PORTS),
    "m25": (FRAME_DIFFERING, None, None, {}),
    "m25-unwrapped": (FRAME_DIFFERING, 8, "m25_invariants", FRAME_PORTS),
    "m90": (["u_rate_loop.advance"], 4, "m01_invariants", ADVANCE_PORTS),
}

DIVIDED = {"\\clk_div2": "\\div2_enable", "\\clk_div4": "\\div4_enable"}


def run(command, log, cwd, limit=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode


def elaborate(work, variant, files, tops, name):
    group_file = CASES / (tops[0] + ".sv")
    sources = [str(work / variant / file) for file in files] + ([str(group_file)] if group_file.exists() else [])
    script = (f"design -reset\n"
              f"read_slang {' '.join('--top ' + top for top in tops)} --single-unit --compat vcs --ignore-timing "
              f"--ignore-assertions --unroll-limit 100000 {' '.join(sources)}\n"
              f"setattr -mod -unset keep_hierarchy\nproc\nmemory\nopt_clean\n")
    if name:
        script += f"hierarchy -top {tops[0]}\nflatten\nopt_clean\nrename {tops[0]} {tops[0]}_{name}\n"
    return script + f"design -stash {name or 'shared'}\n"


def cells(text):
    # Split RTLIL into cell blocks and the rest, keeping the order
    return re.split(r"(?m)^(  cell .*?^  end\n)", text, flags=re.S)


def retime_divided(text):
    """Clock each divided-clock register on clk_ref with its edge as the enable."""
    parts = cells(text)
    moved = 0
    for index, part in enumerate(parts):
        head = re.match(r"  cell (\$\w+) ", part)
        if not head:
            continue
        clock = re.search(r"(?m)^    connect \\CLK (\S+)$", part)
        if not clock or clock.group(1) == "\\clk_ref":
            continue
        if clock.group(1) not in DIVIDED:
            raise SystemExit(f"mutant proof: register {part.splitlines()[0]} on clock {clock.group(1)}, "
                             f"which the model does not have")
        kind = head.group(1)
        if kind not in ("$dff", "$adff", "$aldff"):
            raise SystemExit(f"mutant proof: register {part.splitlines()[0]} of type {kind} on a divided clock")
        enable = DIVIDED[clock.group(1)]
        part = part.replace(f"  cell {kind} ", f"  cell {kind}e ", 1)
        part = part.replace(f"    connect \\CLK {clock.group(1)}\n",
                            f"    connect \\CLK \\clk_ref\n    connect \\EN {enable}\n")
        part = part.replace("    parameter \\CLK_POLARITY", "    parameter \\EN_POLARITY 1'1\n    parameter \\CLK_POLARITY", 1)
        parts[index] = part
        moved += 1
    return "".join(parts), moved


def power_up(text):
    """Start both copies from one power-up state: equal registers in the first step.

    Registers with an asynchronous clear are left free in both copies. rst_n is low in the first
    step, so each of them shows its clear value there and never shows its power-up value, and an
    equality of the values shown would contradict a mutant that changes a clear value.
    """
    outputs = {}
    cleared = set()
    for part in cells(text):
        head = re.match(r"  cell (\$\w+) ", part)
        if not head or not re.match(r"\$(a?l?dffe?|ff)$", head.group(1)):
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", part).group(1))
        signal = re.search(r"(?m)^    connect \\Q (.+)$", part).group(1)
        outputs[signal] = width
        if re.search(r"(?m)^    connect \\(ALOAD|ARST) ", part):
            cleared.add(signal)
    pairs = [(signal, signal.replace("\\gold.", "\\mutant.", 1), width) for signal, width in outputs.items()
             if signal.startswith("\\gold.") and signal.replace("\\gold.", "\\mutant.", 1) in outputs
             and signal not in cleared and signal.replace("\\gold.", "\\mutant.", 1) not in cleared]
    unpaired = sum(1 for signal in outputs if signal.startswith("\\mutant.")) - len(pairs)
    added = ["  wire \\power_up\n", "  cell $initstate \\power_up_cell\n    connect \\Y \\power_up\n  end\n"]
    for number, (gold, mutant, width) in enumerate(pairs):
        added.append(f"  wire \\power_up_equal_{number}\n"
                     f"  cell $eq \\power_up_compare_{number}\n"
                     f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A {gold}\n    connect \\B {mutant}\n    connect \\Y \\power_up_equal_{number}\n"
                     f"  end\n"
                     f"  cell $assume \\power_up_assume_{number}\n"
                     f"    connect \\A \\power_up_equal_{number}\n    connect \\EN \\power_up\n"
                     f"  end\n")
    position = text.rindex("end\n")
    return text[:position] + "".join(added) + text[position:], len(pairs), unpaired


def observe(text, names, label="observed"):
    """Assert each named register equal in both copies in every cycle."""
    added = []
    for number, name in enumerate(names):
        declared = re.search(r"(?m)^  wire (.*)" + re.escape(f"\\gold.{name}") + "$", text)
        if not declared:
            raise SystemExit(f"mutant proof: no register {name} in the group")
        width = int((re.search(r"width (\d+)", declared.group(1)) or re.match("()", "")).group(1) or 1)
        added.append(f"  wire \\{label}_equal_{number}\n"
                     f"  cell $eq \\{label}_compare_{number}\n"
                     f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A \\gold.{name}\n    connect \\B \\mutant.{name}\n"
                     f"    connect \\Y \\{label}_equal_{number}\n"
                     f"  end\n"
                     f"  cell $assert \\{label}_assert_{number}\n"
                     f"    connect \\A \\{label}_equal_{number}\n    connect \\EN 1'1\n"
                     f"  end\n")
    position = text.rindex("end\n")
    return text[:position] + "".join(added) + text[position:]


def register(part):
    """Type, parameters and connections of a register cell."""
    kind = re.match(r"  cell (\$\w+) ", part).group(1)
    parameters = dict(re.findall(r"(?m)^    parameter \\(\w+) (.+)$", part))
    connections = dict(re.findall(r"(?m)^    connect \\(\w+) (.+)$", part))
    return kind, parameters, connections


def speculate(text, mutant):
    """Drive each mutant register but the mutated one from its partner, and prove the two next states equal.

    Where both copies start equal and every pair loads equal next states, the pairs stay equal, so
    the substitution changes no reachable behaviour. It lets both copies share their logic.
    """
    differing, depth, module, ports = INVARIANTS[mutant]
    parts = cells(text)
    gold = {}
    for part in parts:
        head = re.match(r"  cell (\$\w+) ", part)
        if head and re.match(r"\$(a?l?dffe?|ff)$", head.group(1)):
            kind, parameters, connections = register(part)
            gold[connections["Q"]] = (kind, parameters, connections)
    wires = []
    added = []
    count = 0
    for index, part in enumerate(parts):
        head = re.match(r"  cell (\$\w+) ", part)
        if not head or not re.match(r"\$(a?l?dffe?|ff)$", head.group(1)):
            continue
        kind, parameters, connections = register(part)
        signal = connections["Q"]
        if not signal.startswith("\\mutant.") or signal.split()[0] in [f"\\mutant.{name}" for name in differing]:
            continue
        partner = gold.get(signal.replace("\\mutant.", "\\gold.", 1))
        if not partner or partner[0] != kind or partner[1] != parameters:
            continue
        width = int(parameters["WIDTH"])
        held = partner[2]["Q"]
        parts[index] = part.replace(f"    connect \\Q {signal}\n", f"    connect \\Q \\speculated_{count}_free\n")
        wires.append(f"  wire width {width} \\speculated_{count}_free\n")
        added.append(f"  connect {signal} {held}\n")
        compared = []
        for side, wiring in (("gold", partner[2]), ("mutant", connections)):
            if "EN" in wiring:
                hold, load = (held, wiring["D"]) if parameters.get("EN_POLARITY", "1'1").endswith("1") else (wiring["D"], held)
                wires.append(f"  wire width {width} \\speculated_{count}_{side}\n")
                added.append(f"  cell $mux \\speculated_{count}_{side}_mux\n    parameter \\WIDTH {width}\n"
                             f"    connect \\A {hold}\n    connect \\B {load}\n    connect \\S {wiring['EN']}\n"
                             f"    connect \\Y \\speculated_{count}_{side}\n  end\n")
                compared.append((f"\\speculated_{count}_{side}", width))
            else:
                compared.append((wiring["D"], width))
        pairs = [compared]
        for control in ("ALOAD", "ARST", "AD"):
            if control in connections and connections[control] != partner[2][control]:
                control_width = width if control == "AD" else 1
                pairs.append([(partner[2][control], control_width), (connections[control], control_width)])
        for number, ((left, size), (right, _)) in enumerate(pairs):
            name = f"speculated_{count}_{number}"
            wires.append(f"  wire \\{name}_equal\n")
            added.append(f"  cell $eq \\{name}_compare\n"
                         f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                         f"    parameter \\A_WIDTH {size}\n    parameter \\B_WIDTH {size}\n    parameter \\Y_WIDTH 1\n"
                         f"    connect \\A {left}\n    connect \\B {right}\n    connect \\Y \\{name}_equal\n  end\n"
                         f"  cell $assert \\{name}_assert\n"
                         f"    connect \\A \\{name}_equal\n    connect \\EN 1'1\n  end\n")
        count += 1
    if module:
        connections = "".join(f"    connect \\{port} \\{wire}\n" for port, wire in ports.items())
        added.append(f"  cell \\{module} \\u_invariants\n{connections}  end\n")
    text = "".join(parts)
    position = text.rindex("end\n")
    text = text[:position] + "".join(added) + text[position:]
    position = text.index("\n", text.index("\nmodule ") + 1) + 1
    return text[:position] + "".join(wires) + text[position:], count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(PROOFS))
    parser.add_argument("--out", default="build/mutant-proofs")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only where the proof finds a counterexample")
    parser.add_argument("--limit", type=int, help="time limit in seconds")
    args = parser.parse_args()

    group, limit = PROOFS[args.mutant]
    limit = args.limit or limit
    files, top, shared = GROUPS[group]
    check = f"{group}_check"
    work = (ROOT / args.out / args.mutant).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Copy the RTL twice and apply the mutation to the second copy
    print(f"mutant proof {args.mutant}: group {top}, limit {limit} s", flush=True)
    for variant in ("gold", "mutant"):
        shutil.copytree(ROOT / "rtl", work / variant / "rtl")
    patch = CASES / f"{args.mutant.split('-')[0]}.patch"
    if run(["patch", "-p1", "-i", str(patch)], work / "patch.log", work / "mutant") != 0:
        print(f"mutant proof {args.mutant}: FAIL, the patch does not apply (see {work / 'patch.log'})")
        return 1

    # Elaborate both copies and join them in the check
    script = elaborate(work, "gold", files, [top], "gold") + elaborate(work, "mutant", files, [top], "mutant")
    if shared:
        script += elaborate(work, "gold", files, shared, None) + "design -load shared\n"
    else:
        script += "design -reset\n"
    script += (f"design -copy-from gold -as {top}_gold {top}_gold\n"
               f"design -copy-from mutant -as {top}_mutant {top}_mutant\n"
               f"read_verilog -formal -sv {CASES / 'legal_reset.sv'} {CASES / (check + '.sv')}\n"
               f"hierarchy -top {check}\nproc\nsetattr -mod -unset keep_hierarchy\nflatten\n")
    for name in OBSERVED.get(group, []):
        pattern = name.replace("[", "?").replace("]", "?")
        script += f"setattr -set keep 1 w:gold.{pattern} w:mutant.{pattern}\n"
    script += f"opt_clean\nwrite_rtlil {work / 'joined.il'}\n"
    (work / "join.ys").write_text(script)
    if run(["yosys", "-q", "-l", str(work / "join.log"), "-s", str(work / "join.ys")], work / "join.out", work) != 0:
        print(f"mutant proof {args.mutant}: FAIL, the design did not elaborate (see {work / 'join.log'})")
        return 1

    text, moved = retime_divided((work / "joined.il").read_text())
    text, paired, unpaired = power_up(text)
    text = observe(text, OBSERVED.get(group, []))
    (work / "miter.il").write_text(text)
    print(f"mutant proof {args.mutant}: {moved} registers on divided clocks, {paired} register pairs "
          f"without a clear from one power-up state, {unpaired} mutant registers free", flush=True)

    # Prove with property-directed reachability, which gives an unbounded proof or a trace
    engines = "abc pdr\n"
    reads = "read_rtlil miter.il\n"
    files = f"{work / 'miter.il'}\n"
    depth = 20
    if args.mutant in INVARIANTS:
        text, equal = speculate(text, args.mutant)
        (work / "miter.il").write_text(text)
        print(f"mutant proof {args.mutant}: {equal} register pairs driven from one copy, their next states "
              f"compared", flush=True)
        induction, module = INVARIANTS[args.mutant][1:3]
        if module:
            depth = induction
            print(f"mutant proof {args.mutant}: k-induction of depth {depth} beside it with "
                  f"tests/mutants/{module}.sv", flush=True)
            engines += "smtbmc z3\n"
            reads = f"read_verilog -formal -sv {module}.sv\n" + reads
            files += f"{CASES / (module + '.sv')}\n"
    (work / "proof.sby").write_text(f"[options]\nmode prove\ndepth {depth}\ntimeout {limit}\n\n"
                                    f"[engines]\n{engines}\n"
                                    f"[script]\n{reads}prep -top {check}\nflatten\n\n"
                                    f"[files]\n{files}")
    start = time.monotonic()
    try:
        run(["sby", "-f", "proof.sby"], work / "proof.log", work, limit + 120)
        timed_out = False
    except subprocess.TimeoutExpired:
        timed_out = True
    elapsed = time.monotonic() - start
    log = (work / "proof.log").read_text()
    verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
    verdict = verdict.group(1) if verdict else ("TIMEOUT" if timed_out else "ERROR")
    for line in re.findall(r"(?m)^.*(?:summary: |DONE ).*$", log)[-6:]:
        print("  " + line.split("] ", 1)[-1])

    # Reach eight cycles after a reset, so that the assumptions are seen to be satisfiable
    (work / "cover.sby").write_text(f"[options]\nmode cover\ndepth 28\ntimeout 600\n\n[engines]\nsmtbmc z3\n\n"
                                    f"[script]\n{reads}prep -top {check}\nflatten\n\n"
                                    f"[files]\n{files}")
    try:
        run(["sby", "-f", "cover.sby"], work / "cover.log", work, 720)
    except subprocess.TimeoutExpired:
        pass
    covered = re.search(r"DONE \((\w+), rc=\d+\)", (work / "cover.log").read_text())
    if not covered or covered.group(1) != "PASS":
        print(f"mutant proof {args.mutant}: FAIL, the environment was not seen to leave reset "
              f"(see {work / 'cover.log'})")
        return 1
    print(f"mutant proof {args.mutant}: environment leaves reset (cover reached)", flush=True)

    if args.expect_difference:
        if verdict == "FAIL":
            print(f"mutant proof {args.mutant}: PASS, counterexample found as expected in {elapsed:.1f} s")
            return 0
        print(f"mutant proof {args.mutant}: FAIL, no counterexample ({verdict}, {elapsed:.1f} s)")
        return 1
    if verdict == "PASS":
        print(f"mutant proof {args.mutant}: PASS, equivalent in {elapsed:.1f} s")
        return 0
    print(f"mutant proof {args.mutant}: FAIL, {verdict} after {elapsed:.1f} s (see {work / 'proof.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
