#!/usr/bin/env python3
"""Design description of a patched copy"""

import json
import sys


def moved(path, folder):
    if path.startswith("$") or path.startswith("/"):
        return path
    return f"{folder}/{path}"


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    # Move the RTL and the bench into the copy, and leave every other path as it is
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
