#!/usr/bin/env python3
"""Sign-off run folders whose IR drops add up over 3%"""

import hashlib
import json
import os
import sys

WINDOW = "activity is counted from 53817 to 187150 ns of the run's 187150"


def power(power_mw, notes):
    return {"status": "pass", "figures": {"power_mw": {"value": power_mw}}, "notes": notes}


# Give each level 18.5 mV on each rail (1.54% of 1.2 V), under its own 1.5% share plus a
# little, so that only the sum fails. A stale run names another DEF, a whole run averages
# the power over the whole workload run, and a misread top counts its partitions at another
# figure than the partition's run.
out, layout = sys.argv[1], sys.argv[2]
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
runs = (
    ("partition", digest, power(12.6, [WINDOW])),
    ("top", digest, power(81.3, [WINDOW, "each rxa_carrier counts with the 12.60 mW of its own run"])),
    ("stale", "0" * 64, power(81.3, [WINDOW, "each rxa_carrier counts with the 12.60 mW of its own run"])),
    ("whole", digest, power(77.65, ["each rxa_carrier counts with the 12.60 mW of its own run"])),
    ("misread", digest, power(77.65, [WINDOW, "each rxa_carrier counts with the 11.83 mW of its own run"])),
)
for name, recorded, figures in runs:
    run = os.path.join(out, name)
    os.makedirs(os.path.join(run, "ir"), exist_ok=True)
    report = {"inputs": {os.path.relpath(layout): recorded}, "checks": {"ir": {"status": "fail"}, "power": figures}}
    json.dump(report, open(os.path.join(run, "report.json"), "w"))
    for rail, supply in (("VDD", "1.20e+00"), ("VSS", "0.00e+00")):
        with open(os.path.join(run, "ir", f"{rail}.log"), "w") as log:
            log.write(f"Supply voltage   : {supply} V\nWorstcase IR drop: 1.85e-02 V\n")
print(f"wrote {', '.join(name for name, _, _ in runs)} runs in {out}")
