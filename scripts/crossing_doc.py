#!/usr/bin/env python3
# Crossing table for the design documents

import argparse
import re
import subprocess
import sys
from pathlib import Path

VERDICT = re.compile(r"^PASS  crossing table: wrote \S+, (\d+) capturing register groups, (\d+) negative slacks$", re.M)


class CopyError(Exception):
    pass


def git(arguments):
    result = subprocess.run(["git"] + arguments, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CopyError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout_commit():
    """Short commit of the checkout, marked dirty for changes outside doc/, which no figure reads."""
    commit = git(["rev-parse", "--short", "HEAD"])
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ":/", ":(top,exclude)doc"],
                             capture_output=True, text=True)
    if changes.returncode != 0:
        raise CopyError(f"git status failed: {changes.stderr.strip()}")
    return commit + ("-dirty" if changes.stdout.strip() else "")

def main():
    parser = argparse.ArgumentParser(description="Copy a level's crossing table into the design documents")
    parser.add_argument("--table", required=True, type=Path, help="crossings.rst of the level's own checks")
    parser.add_argument("--log", required=True, type=Path, help="log of the crossing-table check")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layouts", required=True, help="folder of the level's layout")
    parser.add_argument("--layout-commit", help="commit of the layouts, if not the checkout's")
    parser.add_argument("--command", required=True, help="command that regenerates the copy")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Take the table only from a run that passed
    print(f"crossing doc: reading {args.table} and {args.log}")
    for path in (args.table, args.log):
        if not path.is_file():
            raise CopyError(f"cannot read {path}")
    log = args.log.read_text()
    verdict = VERDICT.search(log)
    if re.search(r"^FAIL ", log, re.M) or not verdict:
        raise CopyError(f"{args.log} holds no passing crossing table")
    if args.table.stat().st_mtime > args.log.stat().st_mtime + 1:
        raise CopyError(f"{args.table} is newer than the log of its run")
    groups, negative = verdict.groups()

    # Check the table's shape against the verdict
    text = args.table.read_text()
    title = re.match(r"Ratio crossings\n=+\n", text)
    rows = len(re.findall(r"^   \* - ", text, re.M)) - 1
    if not title or ".. list-table::" not in text:
        raise CopyError(f"{args.table} is not a crossing table")
    if rows != int(groups):
        raise CopyError(f"{args.table} has {rows} rows, its run reported {groups}")

    # Name the commit and the run in the copy
    commit = checkout_commit()
    layouts = git(["rev-parse", "--short", f"{args.layout_commit}^{{commit}}"]) if args.layout_commit else commit
    heading = f"Ratio crossings of {args.level}"
    body = text[title.end():]
    intro, table = body.split(".. list-table::", 1)
    run = (f"This copy comes from the crossing check among the own checks of {args.level} ({args.command}),"
           f" run at commit {commit} on the layouts of commit {layouts} in {args.layouts}. The check passed"
           f" with {groups} capturing register groups and {negative} negative slacks.")
    lines = [f".. Copied by scripts/crossing_doc.py at commit {commit} from {args.table}, which the",
             f"   crossing check wrote on the layouts of commit {layouts}. Do not edit. Regenerate after a",
             f"   rebuild with {args.command}, and add LAYOUT_COMMIT=COMMIT if the layouts were built at",
             "   another commit than the checkout's.",
             "",
             heading,
             "=" * len(heading),
             intro.rstrip("\n"),
             run,
             "",
             ".. list-table::" + table]
    args.out.write_text("\n".join(lines))
    print(f"crossing doc: wrote {args.out}, {groups} capturing register groups, layouts of commit {layouts}")


if __name__ == "__main__":
    try:
        main()
    except CopyError as error:
        print(f"crossing doc: FAIL {error}")
        sys.exit(1)
