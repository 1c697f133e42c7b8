#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare.py
# Endpoint slack after the swap against the start
# ------------------------------------------------------------------------------

"""compare.py START_DIR AFTER_DIR

Reads the endpoint tables {func,shift}_{slow,fast}.tsv of both folders. Every
endpoint must keep setup slack at the slow corner of at least the margin, or
its start slack where that was lower, and hold slack at either corner in
either mode of at least the hold floor, or its start slack where that was
lower. Hold allows the small change that slews carry from swaps farther
back than the stage's search, which the stage itself allows only there.
Endpoints present in only one table fail. Hold losses above the floor are
counted, not judged.
"""

import re
import sys
from pathlib import Path

TABLES = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]
HEADER = ["check", "endpoint", "slack_ps"]


def settings():
    """The stage's margins, read from its settings file."""
    path = Path(__file__).with_name("settings.tcl")
    values = dict(re.findall(r"^set\s+(\w+)\s+([-0-9.]+)\s*$", path.read_text(), re.M))
    names = ("setup_margin_ps", "hold_floor_ps", "far_change_ps", "slack_tolerance_ps")
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"compare.py: {path} does not set {', '.join(missing)}")
    return [float(values[name]) for name in names]


def read(path):
    rows = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"compare.py: {path} is no endpoint table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"compare.py: unparsed line in {path}: {line}")
        rows[fields[0], fields[1]] = float(fields[2])
    if not rows:
        sys.exit(f"compare.py: {path} holds no endpoint")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_dir, after_dir = Path(sys.argv[1]), Path(sys.argv[2])
    setup_margin, hold_floor, far_change, tolerance = settings()
    faults = []
    for table in TABLES:
        start = read(start_dir / f"{table}.tsv")
        after = read(after_dir / f"{table}.tsv")
        mode = table.split("_")[0]
        for key in sorted(set(start) ^ set(after)):
            faults.append(f"{table}: {key[0]} of {key[1]} is in one table only")
        for key in sorted(set(start) & set(after)):
            check, endpoint = key
            was, now = start[key], after[key]
            if check.startswith("setup"):
                bound = min(setup_margin, was) if mode == "func" else min(0.0, was)
            else:
                bound = min(hold_floor, was)
            allowance = tolerance if check.startswith("setup") else far_change + tolerance
            if now < bound - allowance:
                faults.append(f"{table}: {check} of {endpoint} is {now:.3f} ps, "
                              f"below {bound:.3f} ps (start {was:.3f})")
        for check in sorted({key[0] for key in after}):
            values = [value for key, value in after.items() if key[0] == check]
            before = [value for key, value in start.items() if key[0] == check]
            losses = [start[key] - value for key, value in after.items()
                      if key[0] == check and key in start and value < start[key] - tolerance]
            print(f"{mode:5} {check:10} endpoints {len(values):6}  worst {min(before):9.3f} -> "
                  f"{min(values):9.3f} ps  lower {len(losses):6}  largest loss {max(losses, default=0.0):7.3f} ps")
    for fault in faults[:30]:
        print(f"slack fault: {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"FIGURE swap_slack_faults {len(faults)} limit 0 {verdict} "
          f"(setup margin {setup_margin} ps, hold floor {hold_floor} ps, {after_dir})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
