#!/usr/bin/env python3
"""Top with its macros and a single standard cell"""

import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{source}: no COMPONENTS section")

# Keep the partitions and SRAMs, and the first standard cell so that the check has one to count.
# Fill and decap cells are spacers, which the check leaves out, and a layout may list them first.
entries = [entry for entry in re.split(r"(?<=;)\n", section.group(2)) if entry.strip()]
kept = []
cell_kept = False
for entry in entries:
    master = entry.split()[2]
    if master == "rxa_carrier" or master.startswith("RM_IHPSG13_"):
        kept.append(entry)
    elif not cell_kept and not re.match(r"sg13g2_(fill|decap)_", master):
        kept.append(entry)
        cell_kept = True
body = "\n".join(kept) + "\n"
text = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n{body}END COMPONENTS" + text[section.end():]
open(out, "w").write(text)
print(f"wrote {out} with {len(kept)} of {len(entries)} components")
