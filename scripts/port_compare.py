#!/usr/bin/env python3
"""Port records of two RTL trees, compared cycle for cycle."""

import argparse
import json
import re
import sys
from pathlib import Path

TOP_RECORD = "rxa_tb.dut"
PARTITION_RECORDS = [f"rxa_tb.dut.u_carrier{carrier}" for carrier in range(4)]
RECORDS = [TOP_RECORD] + PARTITION_RECORDS
SUFFIX = ".trace"

BOUNDARIES = {"rxa_top": "rtl/top/rxa_top.sv", "rxa_carrier": "rtl/carrier/rxa_carrier.sv"}
PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*((?:\[[^\]]*\]\s*)*)(\w+)")

# Data ports and the valid that qualifies them
QUALIFIERS = {
    "out_data": "out_valid",
    "out_timestamp": "out_valid",
    "out_frame": "out_valid",
    "cfg_out_data": "cfg_out_valid",
    "smp_data": "smp_valid",
}


def sources(args):
    design = json.loads(Path(args.design).read_text())
    for name in design["files"]:
        print(Path(args.base or Path(args.design).parent) / name)
    return 0


def bench(args):
    design = json.loads(Path(args.design).read_text())
    for name in design["bench"]["files"]:
        print(Path(args.base or Path(args.design).parent) / name)
    return 0


def runs(args):
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        options = dict(word[1:].split("=", 1) for word in words if "=" in word)
        name = options.get("test", "run")
        seed = options.get("seed", "1")
        print(f"{name}\t{seed}\t{plusargs} +period_ns={period}")
    return 0


def module_ports(path, module):
    """Direction, range and name of each port in a module's header."""
    ports = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(rf"^\s*module\s+{module}\b", line):
            inside = True
        elif inside:
            match = PORT_PATTERN.match(line)
            if match:
                direction, width, name = match.group(1), match.group(2).replace(" ", ""), match.group(3)
                ports.append(" ".join(word for word in (direction, width, name) if word))
            elif re.match(r"^\s*\);", line):
                break
    return ports


def ports(args):
    failed = False
    for module, name in BOUNDARIES.items():
        reference = module_ports(Path(args.reference) / name, module)
        candidate = module_ports(Path(args.candidate) / name, module)
        if not reference or not candidate:
            print(f"  {module}: FAIL, no port list in {name} of one tree")
            failed = True
        elif reference != candidate:
            print(f"  {module}: FAIL, the port lists differ")
            for port in sorted(set(reference) - set(candidate)):
                print(f"    only in the reference: {port}")
            for port in sorted(set(candidate) - set(reference)):
                print(f"    only in the candidate: {port}")
            if set(reference) == set(candidate):
                print("    the same ports in another order")
            failed = True
        else:
            print(f"  {module}: {len(reference)} ports, the same in both trees")
    return 1 if failed else 0


def read_header(handle):
    line = handle.readline()
    if not line.startswith("# "):
        return None
    return line.split()[1:]


def read_word(value):
    try:
        return int(value, 16)
    except ValueError:
        return None


def free_read_cycles(path, reads):
    """Cycles of the top record in which cfg_out_data holds the data word of a read response
    to one of the given (unit, address) pairs, from its offer until the next word is offered.

    The values of a record line are those after the clk_ref edge. Inputs change between the
    edges, so a word offered on cfg_in is taken at a clk_div4 rising edge where cfg_in_valid is
    high on that edge's line and cfg_in_ready on the line before, and a response word where
    cfg_out_valid and cfg_out_data are on the line before and cfg_out_ready on that edge's line.
    With scan_mode high the port's clock is the test clock, so every line is an edge.
    A response belongs to the last read request taken before it with the same unit and tag.
    The divided clocks stop during rst_n, so clk_div4_out low for more than two lines ends any
    packet in progress."""
    free = set()
    with open(path) as record:
        columns = read_header(record)
        needed = ("cycle", "clk_div4_out", "cfg_in_data", "cfg_in_valid", "cfg_in_ready", "cfg_out_data",
                  "cfg_out_valid", "cfg_out_ready", "scan_mode")
        if columns is None or any(column not in columns for column in needed):
            return None
        index = {column: columns.index(column) for column in needed}
        previous = None
        write_data_next = False
        last_read = None
        data_on_offer = False
        data_free = False
        lingering = False
        low_lines = 0
        for line in record:
            words = line.split()
            row = {column: words[position] for column, position in index.items()}
            low_lines = low_lines + 1 if row["clk_div4_out"] == "0" and row["scan_mode"] != "1" else 0
            if low_lines > 2:
                write_data_next = False
                last_read = None
                data_on_offer = False
            rising = previous is not None and previous["clk_div4_out"] == "0" and row["clk_div4_out"] == "1"
            if previous is not None and (rising or row["scan_mode"] == "1"):

                # Request word taken
                if row["cfg_in_valid"] == "1" and previous["cfg_in_ready"] == "1":
                    word = read_word(row["cfg_in_data"])
                    if write_data_next:
                        write_data_next = False
                    elif word is not None:
                        opcode = word >> 30
                        write_data_next = opcode == 1
                        if opcode == 2:
                            last_read = ((word >> 27) & 7, (word >> 16) & 0xFF, word & 0xF)

                # Response word taken
                if previous["cfg_out_valid"] == "1" and row["cfg_out_ready"] == "1":
                    if data_on_offer:
                        data_on_offer = False
                        lingering = data_free
                    else:
                        word = read_word(previous["cfg_out_data"])
                        if word is not None and word >> 30 == 2:
                            unit, tag = (word >> 27) & 7, (word >> 16) & 0xFF
                            data_on_offer = True
                            data_free = last_read is not None and last_read[:2] == (unit, tag) \
                                and (unit, last_read[2]) in reads

            # A taken free word may stay on the port until the next offer
            if lingering and row["cfg_out_valid"] != "0":
                lingering = False
            if (data_on_offer and data_free) or lingering:
                free.add(row["cycle"])
            previous = row
    return free


def compare_record(name, reference_path, candidate_path, show, free_cycles=None):
    """Return True when both records exist, are non-empty and agree in every line, but for
    cfg_out_data in the free cycles."""
    missing = [str(path) for path in (reference_path, candidate_path) if not path.is_file()]
    if missing:
        print(f"  {name}: FAIL, no record {' '.join(missing)}")
        return False

    with open(reference_path) as reference, open(candidate_path) as candidate:
        columns = read_header(reference)
        candidate_columns = read_header(candidate)
        if columns is None or candidate_columns is None:
            print(f"  {name}: FAIL, a record has no header line")
            return False
        if columns != candidate_columns:
            print(f"  {name}: FAIL, the records name different ports")
            return False

        # Walk both records together, keeping the first few differences
        free_cycles = free_cycles or set()
        freed = 0
        cycles = 0
        differing = 0
        first = None
        last = None
        shown = []
        port_first = {}
        port_count = {}
        port_qualified = {}
        reference_line = reference.readline()
        candidate_line = candidate.readline()
        while reference_line and candidate_line:
            cycles += 1
            if reference_line != candidate_line:
                reference_words = reference_line.split()
                candidate_words = candidate_line.split()
                if reference_words[0] in free_cycles and len(reference_words) == len(candidate_words) and all(
                        old == new or column == "cfg_out_data"
                        for column, old, new in zip(columns, reference_words, candidate_words)):
                    freed += 1
                    reference_line = reference.readline()
                    candidate_line = candidate.readline()
                    continue
                differing += 1
                last = reference_words[0]
                if first is None:
                    first = reference_words[0]
                values = dict(zip(columns, zip(reference_words, candidate_words)))
                for column, (old, new) in values.items():
                    if old != new and column not in ("cycle", "time_ps"):
                        port_first.setdefault(column, reference_words[0])
                        port_count[column] = port_count.get(column, 0) + 1
                        valid = QUALIFIERS.get(column)
                        hidden = valid in values and values[valid] == ("0", "0")
                        port_qualified[column] = port_qualified.get(column, True) and hidden
                if len(shown) < show:
                    ports = [
                        f"{column} {old} -> {new}"
                        for column, old, new in zip(columns, reference_words, candidate_words)
                        if old != new and column != "cycle"
                    ]
                    if len(reference_words) != len(candidate_words):
                        ports.append("different number of values")
                    shown.append(f"    cycle {reference_words[0]}: {', '.join(ports)}")
            reference_line = reference.readline()
            candidate_line = candidate.readline()

        # Count what one record has beyond the other
        reference_extra = 0
        while reference_line:
            reference_extra += 1
            reference_line = reference.readline()
        candidate_extra = 0
        while candidate_line:
            candidate_extra += 1
            candidate_line = candidate.readline()

    if cycles == 0 and reference_extra == 0 and candidate_extra == 0:
        print(f"  {name}: FAIL, both records are empty")
        return False
    if cycles == 0:
        print(f"  {name}: FAIL, one record is empty")
        return False

    passed = differing == 0 and reference_extra == 0 and candidate_extra == 0
    if passed and freed:
        print(f"  {name}: {cycles} cycles, every port matches but cfg_out_data in {freed} cycles of free read data")
        return True
    if passed:
        print(f"  {name}: {cycles} cycles, every port matches")
        return True

    print(f"  {name}: FAIL")
    if reference_extra or candidate_extra:
        print(f"    reference has {cycles + reference_extra} cycles, candidate {cycles + candidate_extra}")
    if differing:
        print(f"    {differing} of {cycles} cycles differ, first at cycle {first}, last at cycle {last}")
        for line in shown:
            print(line)
        ports_by_cycle = sorted(port_first, key=lambda column: int(port_first[column]))
        print("    ports in the order of their first difference:")
        for column in ports_by_cycle:
            note = f", each while {QUALIFIERS[column]} is low in both" if port_qualified[column] else ""
            print(f"      {column}: from cycle {port_first[column]}, in {port_count[column]} cycles{note}")
    return False


def compare(args):
    reference = Path(args.reference)
    candidate = Path(args.candidate)
    print(f"compare: {reference} against {candidate}")

    # Expect the top and every partition, and any other record of either tree
    names = list(RECORDS)
    for folder in (reference, candidate):
        if folder.is_dir():
            for path in sorted(folder.glob(f"*{SUFFIX}")):
                if path.name[: -len(SUFFIX)] not in names:
                    names.append(path.name[: -len(SUFFIX)])

    # Read data that may differ, where both records agree on when it is on the port
    free = None
    if args.free_read:
        reads = set()
        for pair in args.free_read:
            unit, _, address = pair.partition(":")
            reads.add((int(unit, 0), int(address, 0)))
        spans = [free_read_cycles(folder / f"{TOP_RECORD}{SUFFIX}", reads)
                 if (folder / f"{TOP_RECORD}{SUFFIX}").is_file() else set() for folder in (reference, candidate)]
        if None in spans:
            print(f"  {TOP_RECORD}: FAIL, the record lacks the configuration port columns")
            return 1
        free = spans[0] & spans[1]
        listed = ", ".join(f"unit {unit} address 0x{address:X}" for unit, address in sorted(reads))
        print(f"  read data of {listed} may differ: {len(free)} cycles of the top record")

    results = [
        compare_record(name, reference / f"{name}{SUFFIX}", candidate / f"{name}{SUFFIX}", args.show,
                       free if name == TOP_RECORD else None)
        for name in names
    ]
    if all(results):
        print(f"compare: PASS, {len(results)} records match")
        return 0
    print(f"compare: FAIL, {results.count(False)} of {len(results)} records differ or are missing")
    return 1


def expect(args):
    """Every Expect line of a fault case must match a line of the comparison's logs."""
    patterns = [
        line[len("Expect: "):].rstrip("\n")
        for line in Path(args.case).read_text().splitlines()
        if line.startswith("Expect: ")
    ]
    if not patterns:
        print(f"  {args.case} has no Expect line")
        return 1
    lines = []
    for log in args.logs:
        if Path(log).is_file():
            lines += Path(log).read_text().splitlines()
        else:
            print(f"  no log {log}")
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    for pattern in missing:
        print(f"  no line of {' '.join(args.logs)} matches {pattern}")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources", help="print the RTL files that a design.json lists")
    command.add_argument("design")
    command.add_argument("--base", help="folder the paths start from, default the design's")
    command.set_defaults(action=sources)

    command = commands.add_parser("bench", help="print the bench files that a design.json lists")
    command.add_argument("design")
    command.add_argument("--base", help="folder the paths start from, default the design's")
    command.set_defaults(action=bench)

    command = commands.add_parser("runs", help="print name, seed and plusargs of each bench run")
    command.add_argument("design")
    command.set_defaults(action=runs)

    command = commands.add_parser("ports", help="compare the port lists of the top and the partition")
    command.add_argument("--reference", required=True)
    command.add_argument("--candidate", required=True)
    command.set_defaults(action=ports)

    command = commands.add_parser("compare", help="compare the records of two folders")
    command.add_argument("--reference", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--show", type=int, default=8, help="differing cycles to print for each record")
    command.add_argument("--free-read", action="append", metavar="UNIT:ADDRESS",
                         help="a register whose read data may differ in the top record")
    command.set_defaults(action=compare)

    command = commands.add_parser("expect", help="check a comparison's log against a fault case's Expect lines")
    command.add_argument("case")
    command.add_argument("logs", nargs="+")
    command.set_defaults(action=expect)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())
