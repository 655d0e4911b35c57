#!/usr/bin/env python3
"""Sign-off run folders whose IR drops add up over 3%"""

import hashlib
import json
import os
import sys

# Give each level 18.5 mV on each rail (1.54% of 1.2 V), under its own 1.5% share plus a
# little, so that only the sum fails. A stale run names another DEF.
out, layout = sys.argv[1], sys.argv[2]
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
for name, recorded in (("partition", digest), ("top", digest), ("stale", "0" * 64)):
    run = os.path.join(out, name)
    os.makedirs(os.path.join(run, "ir"), exist_ok=True)
    report = {"inputs": {os.path.relpath(layout): recorded}, "checks": {"ir": {"status": "fail"}}}
    json.dump(report, open(os.path.join(run, "report.json"), "w"))
    for rail, supply in (("VDD", "1.20e+00"), ("VSS", "0.00e+00")):
        with open(os.path.join(run, "ir", f"{rail}.log"), "w") as log:
            log.write(f"Supply voltage   : {supply} V\nWorstcase IR drop: 1.85e-02 V\n")
print(f"wrote partition, top and stale runs in {out}")
