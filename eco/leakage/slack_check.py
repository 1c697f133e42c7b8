#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_check.py
# Endpoint bounds of the swapped layout against the start
# ------------------------------------------------------------------------------

"""slack_check.py START_DEF SWAP_DEF TABLE_DIR

Reads the tables {start,swap}_{func,shift}_{slow,fast,typical}.tsv that
slack_paths.tcl wrote in TABLE_DIR, and finds the swapped cells as the
instances whose master differs between the two DEF files.
"""

import sys
from pathlib import Path

from compare import settings
from variants import read_def

MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")
CHECKS = ("setup_slow", "hold_slow", "hold_fast", "hold_typical")
HEADER = ["check", "endpoint", "slack_ps", "path_cells"]


def read_table(path):
    """Slack and path cells of every endpoint, by check."""
    if not path.exists():
        sys.exit(f"slack_check.py: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"slack_check.py: {path} is no slack table")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            check, endpoint, slack, cells = fields
            rows[check, endpoint] = (float(slack), cells.split())
        except ValueError:
            sys.exit(f"slack_check.py: unparsed line in {path}: {line}")
    if not rows:
        sys.exit(f"slack_check.py: {path} holds no endpoint")
    return rows


def swapped_cells(start_def, swap_def):
    """Instances whose master changed, under the timer's names."""
    start, _ = read_def(start_def)
    swap, _ = read_def(swap_def)
    if set(start) != set(swap):
        only = sorted(set(start) ^ set(swap))
        sys.exit(f"slack_check.py: {len(only)} instances are in one layout only, first {only[0]}")
    return {name.replace("\\", "") for name in start if start[name][0] != swap[name][0]}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_def, swap_def, table_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    setup_margin, hold_floor, far_change, tolerance = settings()
    swapped = swapped_cells(start_def, swap_def)
    if not swapped:
        sys.exit(f"slack_check.py: no cell of {swap_def} differs from {start_def}")

    # Bounds
    faults = {check: [] for check in CHECKS}
    print(f"{'mode':5} {'check':12} {'endpoints':>9} {'worst before':>12} {'after':>9} "
          f"{'swap on path':>12} {'lower':>6} {'largest loss':>12} {'faults':>6}")
    for mode in MODES:
        for corner in CORNERS:
            start = read_table(table_dir / f"start_{mode}_{corner}.tsv")
            after = read_table(table_dir / f"swap_{mode}_{corner}.tsv")
            for key in sorted(set(start) ^ set(after)):
                check = key[0] if key[0] in faults else f"hold_{corner}"
                faults[check].append(f"{mode}: {key[0]} of {key[1]} is in one table only")
            for check in sorted({key[0] for key in after}):
                keys = sorted(key for key in after if key[0] == check and key in start)
                on_path = 0
                losses = []
                missed = 0
                for key in keys:
                    was, now = start[key][0], after[key][0]
                    if now < was - tolerance:
                        losses.append(was - now)
                    cells = [cell for cell in after[key][1] if cell in swapped]
                    if check.startswith("setup"):
                        bound = min(setup_margin, was) if mode == "func" else min(0.0, was)
                        low = bound - tolerance
                        reason = "setup bound"
                    elif cells:
                        on_path += 1
                        bound = was
                        low = was - tolerance
                        reason = f"swapped {cells[0]} on the path"
                    else:
                        bound = min(hold_floor, was)
                        low = bound - far_change
                        reason = "no swapped cell on the path"
                    if now < low:
                        missed += 1
                        faults[check].append(f"{mode}: {check} of {key[1]} is {now:.3f} ps, below "
                                             f"{bound:.3f} ps (start {was:.3f}, {reason})")
                before_worst = min(start[key][0] for key in keys)
                after_worst = min(after[key][0] for key in keys)
                print(f"{mode:5} {check:12} {len(keys):9} {before_worst:12.3f} {after_worst:9.3f} "
                      f"{on_path if check.startswith('hold') else '-':>12} {len(losses):6} "
                      f"{max(losses, default=0.0):12.3f} {missed:6}")

    # Verdict
    total = sum(len(items) for items in faults.values())
    for check in CHECKS:
        for fault in faults[check][:20]:
            print(f"slack fault: {fault}")
    print()
    for check in CHECKS:
        verdict = "PASS" if not faults[check] else "FAIL"
        print(f"FIGURE swap_{check}_faults {len(faults[check])} limit 0 {verdict}")
    verdict = "PASS" if not total else "FAIL"
    print(f"FIGURE swap_slack_faults {total} limit 0 {verdict} (setup margin {setup_margin} ps, "
          f"hold floor {hold_floor} ps, {len(swapped)} swapped cells, {swap_def})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
