#!/usr/bin/env python3
"""The idle limit holds for the whole cache: the idle standard-cell power of every instance of
every level, over their loaded power."""
import json
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: check_power_total.py LIMIT SUMMARY...")
limit = float(sys.argv[1])
levels = ("uoc_bank", "uoc_train", "uoc_top")
loaded = idle = 0.0
found = {}
for path in sys.argv[2:]:
    if not Path(path).is_file():
        print(f"FAIL idle_power total: cannot read {path}")
        sys.exit(1)
    summary = json.loads(Path(path).read_text())
    found[summary["level"]] = len(summary["instances"])
    for name, power in summary["instances"].items():
        if power["loaded"] <= 0 or power["idle"] < 0:
            print(f"FAIL idle_power total: {name} has loaded {power['loaded']} W and idle {power['idle']} W")
            sys.exit(1)
        loaded += power["loaded"]
        idle += power["idle"]
missing = [level for level in levels if level not in found]
if missing:
    print(f"FAIL idle_power total: no figures for {' '.join(missing)}")
    sys.exit(1)
if found["uoc_bank"] != 4 or found["uoc_train"] != 1:
    print(f"FAIL idle_power total: {found['uoc_bank']} banks and {found['uoc_train']} training partitions measured")
    sys.exit(1)
share = 100 * idle / loaded
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} idle_power total: idle {idle * 1e3:.2f} mW of loaded {loaded * 1e3:.2f} mW is {share:.1f}% "
      f"(limit {limit:g}%), over the four banks, the training partition and the top")
sys.exit(0 if verdict == "PASS" else 1)
