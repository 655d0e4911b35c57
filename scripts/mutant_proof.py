#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "mutants"

# Each group holds the mutated unit and its readers, in two copies. The units in front of it,
# which the mutation cannot reach, are shared by both copies. Units are found by module name in
# the RTL folder, and a module of tests/mutants of the same name joins several into one group.
GROUPS = {
    "align": ("align_ctrl", ["rxa_reset_sync", "ref_timer"]),
    "writer": ("writer_group", ["rxa_reset_sync", "ref_timer"]),
    "timer": ("ref_timer", ["rxa_reset_sync"]),
    "loop": ("loop_group", ["reset_gen", "ref_timer"]),
    "config": ("cfg_port", ["reset_gen", "ref_timer"]),
}
DESIGN_TOP = "rxa_top"

# Registers compared inside a group in place of the outputs behind them. The interpolator's datapath
# to smp_data is a pipeline without feedback, fed from these registers alone and loaded on enables
# from phase_toggle, so equal registers in every cycle, from one power-up state, give an equal
# smp_data. The window's words are held in one register each for I and Q, named after entry 0, and
# the mu stages are compared too, because their clock gates also open on an inactive window.
OBSERVED = {
    "loop": ["u_farrow_interp.window_i[0]", "u_farrow_interp.window_q[0]", "u_farrow_interp.mu_taken",
             "u_farrow_interp.phase_toggle"]
            + [f"u_farrow_interp.g_horner[{stage}].mu_stage" for stage in range(1, 5)],
}

# Mutant, group and time limit in seconds. The survivors are named by their number in the
# sign-off's draw. m00 is the caught cfg_port mutant, and m90 to m93 are faults of our own, one
# for each other check, which must end in a counterexample as well.
PROOFS = {
    "m01": ("loop", 600),
    "m02": ("timer", 600),
    "m22": ("loop", 600),
    "m00": ("config", 600),
    "m90": ("loop", 600),
    "m91": ("timer", 600),
    "m92": ("writer", 600),
    "m93": ("align", 600),
}

# Where the difference stays in a few registers for a while, every other register of the mutant
# copy is driven from its partner and the two next states are proved equal. Where invariants are
# given, k-induction runs beside the reachability proof. They state when the mutated registers
# may differ, in a module of tests/mutants whose ports are tied to the named wires. Mutant, the
# registers that may differ, induction depth, invariant module and port map. m90 forces an
# advance of 1 in place of 0, which the proof must find.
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
INVARIANTS = {
    "m01": (["u_rate_loop.advance"], 4, "m01_invariants", ADVANCE_PORTS),
    "m22": (["u_rate_loop.error_valid"], 12, "m22_invariants", ERROR_PORTS),
    "m90": (["u_rate_loop.advance"], 4, "m01_invariants", ADVANCE_PORTS),
}

# The same in scan capture, where every register runs at each clk_ref edge. Mutant 22 is proved by
# k-induction on the driven pairs alone, without an invariant module.
SCAN_INVARIANTS = {
    "m01": (["u_rate_loop.advance"], None, None, {}),
    "m22": (["u_rate_loop.error_valid"], 10, None, {}),
    "m90": (["u_rate_loop.advance"], 40, None, {}),
}

# Properties of the units in front of a group that its check assumes in scan capture, each proved
# on those units before the group's proof. Group, check module and the units that it holds.
SCAN_LEMMAS = {"loop": ("bus_check", ["reset_gen", "cfg_port"])}

# Enables of the divided clocks in function mode. In scan capture every clock of the group is the
# one that the design top gives its units with scan_mode 1, read from the RTL.
DIVIDED = {"\\clk_div2": "\\div2_enable", "\\clk_div4": "\\div4_enable"}
REGISTER = r"\$(a?l?dffe?|ff)$"


def run(command, log, cwd, limit=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode


def sources(rtl):
    """Every RTL file and the proofs' models of the kit's clock cells."""
    files = sorted(path for path in rtl.rglob("*") if path.suffix in (".sv", ".v"))
    return [str(file) for file in files] + [str(CASES / "clock_cells.sv")]


def elaborate(rtl, tops, name):
    group_file = CASES / (tops[0] + ".sv")
    files = sources(rtl) + ([str(group_file)] if group_file.exists() else [])
    script = (f"design -reset\n"
              f"read_slang {' '.join('--top ' + top for top in tops)} --single-unit --compat vcs --ignore-timing "
              f"--ignore-assertions --unroll-limit 100000 {' '.join(files)}\n"
              f"setattr -mod -unset keep_hierarchy\nproc\nmemory\nopt_clean\n")
    if name:
        script += f"hierarchy -top {tops[0]}\nflatten\nopt_clean\nrename {tops[0]} {tops[0]}_{name}\n"
    return script + f"design -stash {name or 'shared'}\n"


def macro_views(rtl):
    """Liberty views of the kit's SRAM macros that the RTL instantiates, read as black boxes."""
    names = set()
    for file in sources(rtl):
        names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\w+\s*\(", Path(file).read_text()))
    if not names:
        return []
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("mutant proof: PDK_ROOT is not set, and the design top needs the SRAM views")
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    views = [folder / f"{name}_typ_1p20V_25C.lib" for name in sorted(names)]
    missing = [str(view) for view in views if not view.exists()]
    if missing:
        raise SystemExit(f"mutant proof: no SRAM view {', '.join(missing)}")
    return [str(view) for view in views]


def instances(work, rtl, tops, label):
    """Module of every instance below the tops, by instance path."""
    listing = work / f"{label}_modules.txt"
    script = (f"read_slang {' '.join('--top ' + top for top in tops)} --keep-hierarchy --single-unit --compat vcs "
              f"--ignore-timing --ignore-assertions --unroll-limit 100000 {' '.join(sources(rtl))}"
              f"{''.join(' ' + str(CASES / (top + '.sv')) for top in tops if (CASES / (top + '.sv')).exists())}\n"
              f"tee -q -o {listing} ls\n")
    script = "".join(f"read_liberty -lib {view}\n" for view in macro_views(rtl)) + script
    (work / f"{label}_modules.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(work / f"{label}_modules.ys")], work / f"{label}_modules.log", work) != 0:
        raise SystemExit(f"mutant proof: {' '.join(tops)} did not elaborate (see {work / (label + '_modules.log')})")
    found = []
    for line in listing.read_text().splitlines():
        if line.startswith("  "):
            module, _, path = line.strip().partition("$")
            found.append((path.split(".", 1)[1] if "." in path else "", module))
    return found


def outer(found, cases):
    """Units that the group instantiates itself, each with the units inside it."""
    paths = dict(found)
    units = set()
    for path, module in found:
        parent = max((other for other in paths if path.startswith(other + ".")), key=len, default="")
        if module not in cases and (not path or paths.get(parent) in cases):
            units.add(module)
    return units


def aliases(text):
    """Representative of each one-bit wire joined to others by a plain connection, inputs first."""
    ports = set(re.findall(r"(?m)^  wire (?:width 1 )?input \d+ (\\\S+)$", text))
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in re.findall(r"(?m)^  connect (\\[^\s\[{]+) (\\[^\s\[{]+)$", text):
        left, right = find(left), find(right)
        if left != right:
            keep, drop = (left, right) if left in ports or right not in ports else (right, left)
            parent[drop] = keep
    return find


def scan_clocks(work, rtl, units):
    """Read the clock and clear of every register of the units in the design top in scan capture.

    The top is elaborated with scan_mode 1 and scan_en 0, and the constants are carried through the
    clock muxes, gates and reset bypasses. Each register of the units must then be clocked on the
    rising edge of clk_ref, directly or through a clock gate, and cleared by rst_n alone.
    """
    paths = {path: module for path, module in instances(work, rtl, [DESIGN_TOP], "top") if module in units}
    missing = sorted(set(units) - set(paths.values()))
    if missing:
        raise SystemExit(f"mutant proof: no instance of {', '.join(missing)} in {DESIGN_TOP}")
    script = "".join(f"read_liberty -lib {view}\n" for view in macro_views(rtl))
    script += (f"read_slang --top {DESIGN_TOP} --single-unit --compat vcs --ignore-timing --ignore-assertions "
               f"--unroll-limit 100000 {' '.join(sources(rtl))}\n"
               f"hierarchy -top {DESIGN_TOP}\nproc\nmemory\nflatten\n"
               f"delete -port {DESIGN_TOP}/scan_mode {DESIGN_TOP}/scan_en\n"
               f"connect -set scan_mode 1'1\nconnect -set scan_en 1'0\n"
               f"opt_expr -mux_undef\nopt_clean\nopt_expr -mux_undef\nopt_clean\n"
               f"write_rtlil {work / 'scan_top.il'}\n")
    (work / "scan_top.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(work / "scan_top.ys")], work / "scan_top.log", work) != 0:
        raise SystemExit(f"mutant proof: {DESIGN_TOP} did not elaborate in scan mode (see {work / 'scan_top.log'})")

    text = (work / "scan_top.il").read_text()
    find = aliases(text)
    gates = {}
    for part in cells(text):
        if re.match(r"  cell \$and ", part):
            _, _, wiring = register(part)
            for clock, enable in ((wiring["A"], wiring["B"]), (wiring["B"], wiring["A"])):
                if find(clock) == "\\clk_ref":
                    gates[find(wiring["Y"])] = enable
    counts = {module: [0, 0] for module in units}
    faults = []
    for part in cells(text):
        head = re.match(r"  cell (\$\w+) ", part)
        if not head or not re.match(REGISTER, head.group(1)):
            continue
        kind, parameters, wiring = register(part)
        named = re.search(r"\\([^\s\[]+)", wiring["Q"])
        if not named:
            faults.append(f"{wiring['Q']} without a name, which no unit can be told by")
            continue
        owner = max((path for path in paths if named.group(1).startswith(path + ".")), key=len, default=None)
        if owner is None:
            continue
        clock = find(wiring.get("CLK", ""))
        gated = clock in gates
        if (clock != "\\clk_ref" and not gated) or not parameters.get("CLK_POLARITY", "1").endswith("1"):
            faults.append(f"{wiring['Q']} of {paths[owner]} on {clock}")
        for control in ("ARST", "ALOAD", "SET", "CLR"):
            if control in wiring and find(wiring[control]) != "\\rst_n":
                faults.append(f"{wiring['Q']} of {paths[owner]} cleared by {wiring[control]}")
        width = int(parameters["WIDTH"])
        counts[paths[owner]][0] += width
        counts[paths[owner]][1] += width if gated else 0
    report = [f"{module}: {total} register bits, {gated} behind clock gates"
              for module, (total, gated) in counts.items()]
    (work / "scan_clocks.txt").write_text("\n".join(report + faults) + "\n")
    if faults:
        raise SystemExit(f"mutant proof: in scan capture {len(faults)} registers of the group are not on clk_ref "
                         f"and rst_n alone, first {faults[0]} (see {work / 'scan_clocks.txt'})")
    return sum(total for total, _ in counts.values()), sum(gated for _, gated in counts.values())


def cells(text):
    # Split RTLIL into cell blocks and the rest, keeping the order
    return re.split(r"(?m)^(  cell .*?^  end\n)", text, flags=re.S)


def retime(text, enables):
    """Clock every register on clk_ref, with the edge of its own clock and its clock gate as the enable.

    A clock that maps to None rises at every clk_ref edge. A gate is an AND of a clock and an
    enable, as the model of the kit's clock gate has it.
    """
    parts = cells(text)
    clocks = {"\\clk_ref": None, **enables}
    gates = {}
    for part in parts:
        if re.match(r"  cell \$and ", part):
            _, _, wiring = register(part)
            for clock, enable in ((wiring["A"], wiring["B"]), (wiring["B"], wiring["A"])):
                if clock in clocks:
                    gates[wiring["Y"]] = (clock, enable)
    wires = []
    added = []
    moved = 0
    for index, part in enumerate(parts):
        head = re.match(r"  cell (\$\w+) ", part)
        if not head:
            continue
        clock = re.search(r"(?m)^    connect \\CLK (\S+)$", part)
        if not clock or clock.group(1) == "\\clk_ref":
            continue
        source, gate = gates.get(clock.group(1), (clock.group(1), None))
        if source not in clocks:
            raise SystemExit(f"mutant proof: register {part.splitlines()[0]} on clock {clock.group(1)}, "
                             f"which the model does not have")
        kind = head.group(1)
        if kind not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"):
            raise SystemExit(f"mutant proof: register {part.splitlines()[0]} of type {kind} on a derived clock")
        terms = [term for term in (clocks[source], gate) if term]
        part = part.replace(f"    connect \\CLK {clock.group(1)}\n", "    connect \\CLK \\clk_ref\n")
        if terms and kind.endswith("e"):
            own = re.search(r"(?m)^    connect \\EN (\S+)$", part).group(1)
            if re.search(r"(?m)^    parameter \\EN_POLARITY 1'0$", part):
                wires.append(f"  wire \\retime_{moved}_own\n")
                added.append(f"  cell $not \\retime_{moved}_invert\n    parameter \\A_SIGNED 0\n"
                             f"    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                             f"    connect \\A {own}\n    connect \\Y \\retime_{moved}_own\n  end\n")
                own = f"\\retime_{moved}_own"
                part = part.replace("    parameter \\EN_POLARITY 1'0\n", "    parameter \\EN_POLARITY 1'1\n")
            terms.append(own)
        if len(terms) > 1:
            enable = f"\\retime_{moved}_enable"
            wires.append(f"  wire {enable}\n")
            combined = terms[0]
            for number, term in enumerate(terms[1:]):
                result = enable if number == len(terms) - 2 else f"\\retime_{moved}_enable_{number}"
                if result != enable:
                    wires.append(f"  wire {result}\n")
                added.append(f"  cell $and \\retime_{moved}_and_{number}\n"
                             f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                             f"    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                             f"    connect \\A {combined}\n    connect \\B {term}\n    connect \\Y {result}\n  end\n")
                combined = result
            terms = [enable]
        if terms and kind.endswith("e"):
            part = re.sub(r"(?m)^    connect \\EN \S+$", lambda _: f"    connect \\EN {terms[0]}", part)
        elif terms:
            part = part.replace(f"  cell {kind} ", f"  cell {kind}e ", 1)
            part = part.replace("    connect \\CLK \\clk_ref\n", f"    connect \\CLK \\clk_ref\n    connect \\EN {terms[0]}\n")
            part = part.replace("    parameter \\CLK_POLARITY",
                                "    parameter \\EN_POLARITY 1'1\n    parameter \\CLK_POLARITY", 1)
        parts[index] = part
        moved += 1
    text = "".join(parts)
    position = text.rindex("end\n")
    text = text[:position] + "".join(added) + text[position:]
    position = text.index("\n", text.index("\nmodule ") + 1) + 1
    return text[:position] + "".join(wires) + text[position:], moved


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


def speculate(text, setting):
    """Drive each mutant register but the mutated one from its partner, and prove the two next states equal.

    Where both copies start equal and every pair loads equal next states, the pairs stay equal, so
    the substitution changes no reachable behaviour. It lets both copies share their logic.
    """
    differing, depth, module, ports = setting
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
    names = []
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
        names.append(signal[len("\\mutant."):])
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
    return text[:position] + "".join(wires) + text[position:], names


def prove_lemma(work, rtl, check, units, label):
    """Prove on the units in front of a group a property that the group's check assumes."""
    folder = work / check
    folder.mkdir()
    script = elaborate(rtl, units, None) + "design -load shared\n"
    script += (f"read_verilog -formal -sv {CASES / 'legal_reset.sv'} {CASES / (check + '.sv')}\n"
               f"hierarchy -top {check} -chparam SCAN_MODE 1\nproc\nsetattr -mod -unset keep_hierarchy\n"
               f"flatten\nsetundef -undriven -zero w:*scan_en\nopt_clean\nwrite_rtlil {folder / 'joined.il'}\n")
    (folder / "join.ys").write_text(script)
    if run(["yosys", "-q", "-l", str(folder / "join.log"), "-s", str(folder / "join.ys")], folder / "join.out",
           folder) != 0:
        print(f"{label}: FAIL, {check} did not elaborate (see {folder / 'join.log'})")
        return False
    text, _ = retime((folder / "joined.il").read_text(), {clock: None for clock in DIVIDED})
    (folder / "model.il").write_text(text)
    start = time.monotonic()
    verdicts = []
    for mode, depth, engine in (("prove", 20, "abc pdr"), ("cover", 40, "smtbmc z3")):
        (folder / f"{mode}.sby").write_text(f"[options]\nmode {mode}\ndepth {depth}\ntimeout 600\n\n"
                                            f"[engines]\n{engine}\n\n"
                                            f"[script]\nread_rtlil model.il\nprep -top {check}\n\n"
                                            f"[files]\n{folder / 'model.il'}\n")
        try:
            run(["sby", "-f", f"{mode}.sby"], folder / f"{mode}.log", folder, 720)
        except subprocess.TimeoutExpired:
            pass
        verdict = re.search(r"DONE \((\w+), rc=\d+\)", (folder / f"{mode}.log").read_text())
        verdicts.append(verdict.group(1) if verdict else "ERROR")
    elapsed = time.monotonic() - start
    if verdicts != ["PASS", "PASS"]:
        print(f"{label}: FAIL, {check}.sv on {', '.join(units)}: proof {verdicts[0]}, cover {verdicts[1]} "
              f"(see {folder})")
        return False
    print(f"{label}: {check}.sv proved on {', '.join(units)} and its cover reached in {elapsed:.1f} s", flush=True)
    return True


def apply_patch(work, patch, label):
    """Apply the mutation to the second copy by its context, and name the modules that it changes.

    Hunks may move by any offset but may not drop context lines, since a hunk that only adds lines
    could then land in the wrong place.
    """
    code = run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch)], work / "patch.log",
               work / "mutant")
    for line in (work / "patch.log").read_text().splitlines():
        if "offset" in line or "FAILED" in line or "fuzz" in line:
            print(f"{label}: patch: {line.strip()}", flush=True)
    if code != 0:
        return None
    changed = set()
    for path in re.findall(r"(?m)^\+\+\+ [^/\s]+/(\S+)", patch.read_text()):
        file = work / "mutant" / path
        if file.read_text() == (work / "gold" / path).read_text():
            return None
        changed.update(re.findall(r"(?m)^\s*module\s+(\w+)", file.read_text()))
    return changed


def differences(work, check):
    """First step at which a compared pair of the check differs in the counterexample, and its ports."""
    traces = sorted(trace for trace in work.glob("proof/engine_*/trace*.vcd") if "induct" not in trace.name)
    if not traces:
        return []
    names = {}
    for port, high, low in re.findall(r"\.(\w+)\(gold_out\[(\d+)(?::(\d+))?\]\)", (CASES / (check + ".sv")).read_text()):
        names[(int(high), int(low or high))] = port
    codes = {}
    scope = []
    values = {}
    steps = []
    time = None
    for line in traces[0].read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1 and re.match(r"(gold|mutant)_\w+$", words[4]):
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            steps.append((time, dict(values)))
            time = int(words[0][1:])
        elif words[0].startswith("b") and len(words) == 2 and words[1] in codes:
            values[codes[words[1]]] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            values[codes[words[0][1:]]] = words[0][0]
    steps.append((time, dict(values)))
    found = []
    for time, state in steps[1:]:
        # Each solver step spans 10 time units of the trace, with the clock high in the first half
        step = time // 10
        for name, gold in state.items():
            if not name.startswith("gold_"):
                continue
            mutant = state.get("mutant_" + name[5:])
            if mutant is None or mutant == gold:
                continue
            width = max(len(gold), len(mutant))
            gold, mutant = gold.zfill(width), mutant.zfill(width)
            bits = [width - 1 - index for index in range(width) if gold[index] != mutant[index]]
            ports = sorted({port for (high, low), port in names.items() if any(low <= bit <= high for bit in bits)})
            if name == "gold_out" and ports:
                found.append(f"step {step}: {', '.join(ports)}")
            else:
                found.append(f"step {step}: {name[5:]} bits {', '.join(str(bit) for bit in bits[:8])}")
        if found:
            return found
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(PROOFS))
    parser.add_argument("--mode", choices=["function", "scan"], default="function",
                        help="function mode, or scan capture with scan_mode 1 and scan_en 0")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--out", default="build/mutant-proofs")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only where the proof finds a counterexample")
    parser.add_argument("--limit", type=int, help="time limit in seconds")
    args = parser.parse_args()

    scan = args.mode == "scan"
    group, limit = PROOFS[args.mutant]
    limit = args.limit or limit
    top, shared = GROUPS[group]
    check = f"{group}_check"
    label = f"mutant proof {args.mutant}" + (" scan" if scan else "")
    work = (ROOT / args.out / ("scan" if scan else "") / args.mutant).resolve()
    rtl = Path(args.rtl).resolve()
    if not rtl.is_dir():
        print(f"{label}: FAIL, no RTL folder {rtl}")
        return 1
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Copy the RTL twice and apply the mutation to the second copy
    print(f"{label}: group {top}, {'scan capture' if scan else 'function mode'}, RTL {rtl}, limit {limit} s",
          flush=True)
    for variant in ("gold", "mutant"):
        shutil.copytree(rtl, work / variant / "rtl")
    patch = CASES / f"{args.mutant}.patch"
    changed = apply_patch(work, patch, label)
    if not changed:
        print(f"{label}: FAIL, the patch does not apply or changes nothing (see {work / 'patch.log'})")
        return 1

    # Find the units of the group by module name, and hold the mutation inside the doubled ones
    cases = {name for file in CASES.glob("*.sv") for name in re.findall(r"(?m)^module\s+(\w+)", file.read_text())}
    found = instances(work, work / "gold" / "rtl", [top], "group")
    doubled = {module for _, module in found} - cases
    units = outer(found, cases)
    if shared:
        units |= outer(instances(work, work / "gold" / "rtl", shared, "shared"), cases)
    if not changed & doubled:
        print(f"{label}: FAIL, the patch changes {', '.join(sorted(changed))}, which the group {top} "
              f"does not hold in two copies")
        return 1
    print(f"{label}: mutation in {', '.join(sorted(changed & doubled))}, units {', '.join(sorted(units))}",
          flush=True)

    # Read the clocks that the design top gives the units in scan capture
    enables = DIVIDED
    if scan:
        total, gated = scan_clocks(work, work / "gold" / "rtl", units)
        print(f"{label}: in {DESIGN_TOP} with scan_mode 1 and scan_en 0, the units' {total} register bits run on "
              f"the rising edge of clk_ref ({gated} behind clock gates) and clear from rst_n alone", flush=True)
        enables = {clock: None for clock in DIVIDED}
        if group in SCAN_LEMMAS:
            lemma, holders = SCAN_LEMMAS[group]
            if not prove_lemma(work, work / "gold" / "rtl", lemma, holders, label):
                return 1

    # Elaborate both copies and join them in the check
    script = elaborate(work / "gold" / "rtl", [top], "gold") + elaborate(work / "mutant" / "rtl", [top], "mutant")
    if shared:
        script += elaborate(work / "gold" / "rtl", shared, None) + "design -load shared\n"
    else:
        script += "design -reset\n"
    script += (f"design -copy-from gold -as {top}_gold {top}_gold\n"
               f"design -copy-from mutant -as {top}_mutant {top}_mutant\n"
               f"read_verilog -formal -sv {CASES / 'legal_reset.sv'} {CASES / (check + '.sv')}\n"
               f"hierarchy -top {check}{' -chparam SCAN_MODE 1' if scan else ''}\n"
               f"proc\nsetattr -mod -unset keep_hierarchy\nflatten\nsetundef -undriven -zero w:*scan_en\n")
    for name in OBSERVED.get(group, []):
        pattern = name.replace("[", "?").replace("]", "?")
        script += f"setattr -set keep 1 w:gold.{pattern} w:mutant.{pattern}\n"
    script += f"opt_clean\nwrite_rtlil {work / 'joined.il'}\n"
    (work / "join.ys").write_text(script)
    if run(["yosys", "-q", "-l", str(work / "join.log"), "-s", str(work / "join.ys")], work / "join.out", work) != 0:
        print(f"{label}: FAIL, the design did not elaborate (see {work / 'join.log'})")
        return 1

    text, moved = retime((work / "joined.il").read_text(), enables)
    text, paired, unpaired = power_up(text)
    text = observe(text, OBSERVED.get(group, []))
    (work / "miter.il").write_text(text)
    print(f"{label}: {moved} registers on divided or gated clocks, {paired} "
          f"register pairs without a clear from one power-up state, {unpaired} mutant registers free", flush=True)

    # Prove with property-directed reachability, which gives an unbounded proof or a trace
    engines = "abc pdr\n"
    reads = "read_rtlil miter.il\n"
    files = f"{work / 'miter.il'}\n"
    depth = 20
    invariants = SCAN_INVARIANTS if scan else INVARIANTS
    if args.mutant in invariants:
        text, driven = speculate(text, invariants[args.mutant])
        (work / "miter.il").write_text(text)
        (work / "speculated.txt").write_text("".join(f"{number} {name}\n" for number, name in enumerate(driven)))
        print(f"{label}: {len(driven)} register pairs driven from one copy, their next states compared",
              flush=True)
        induction, module = invariants[args.mutant][1:3]
        if induction:
            depth = induction
            engines += "smtbmc z3\n"
        if module:
            print(f"{label}: k-induction of depth {depth} beside it with tests/mutants/{module}.sv", flush=True)
            reads = f"read_verilog -formal -sv {module}.sv\n" + reads
            files += f"{CASES / (module + '.sv')}\n"
        elif induction:
            print(f"{label}: k-induction of depth {depth} beside it", flush=True)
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
    if verdict == "FAIL":
        for line in differences(work, check):
            print(f"{label}: counterexample differs at {line}", flush=True)
        # Skip the assertions of an induction trace, whose start state need not be reachable
        failed = set()
        broken = set()
        induction = False
        for line in re.findall(r"(?m)^.*summary: .*$", log):
            if "counterexample trace" in line:
                induction = "[induction]" in line
            if induction:
                continue
            found = re.search(r"failed assertion \S*speculated_(\d+)_", line)
            if found:
                failed.add(int(found.group(1)))
            found = re.search(r"failed assertion \S*u_invariants\S* at (\w+\.sv):(\d+)", line)
            if found:
                broken.add(f"{found.group(1)} line {found.group(2)}")
        if failed:
            driven = (work / "speculated.txt").read_text().split("\n")
            print(f"{label}: next states differ at {', '.join(driven[number].split()[1] for number in sorted(failed))}",
                  flush=True)
        if broken:
            print(f"{label}: invariant fails at {', '.join(sorted(broken))} of tests/mutants", flush=True)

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
        print(f"{label}: FAIL, the environment was not seen to leave reset (see {work / 'cover.log'})")
        return 1
    print(f"{label}: environment leaves reset (cover reached)", flush=True)

    if args.expect_difference:
        if verdict == "FAIL":
            print(f"{label}: PASS, counterexample found as expected in {elapsed:.1f} s")
            return 0
        print(f"{label}: FAIL, no counterexample ({verdict}, {elapsed:.1f} s)")
        return 1
    if verdict == "PASS":
        print(f"{label}: PASS, equivalent in {elapsed:.1f} s")
        return 0
    print(f"{label}: FAIL, {verdict} after {elapsed:.1f} s (see {work / 'proof.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
