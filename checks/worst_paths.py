#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_paths.py
# Worst sign-off endpoints by path class
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

CLASSES = ["SRAM output to register", "register to SRAM input", "port", "register to register",
           "clock-gate enable"]
TABLES = [("setup", "func", "SS", "max"), ("hold", "func", "FF", "min"), ("hold", "shift", "FF", "min")]
COUNT = 5


def path_class(endpoint, startpoint):
    if "/" not in startpoint or "/" not in endpoint:
        return "port"
    if "u_macro/" in startpoint:
        return "SRAM output to register"
    if "u_macro/" in endpoint:
        return "register to SRAM input"
    cell, pin = endpoint.rsplit("/", 1)
    if pin in ("ENA", "SE") and ("clockgate" in cell or ".u_gate_" in cell):
        return "clock-gate enable"
    return "register to register"


def read_slacks(tsv, delay):
    rows = []
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            sys.exit(f"worst_paths: {tsv}:{number}: unparsed slack line")
        try:
            slack_ps = 1000.0 * float(fields[4])
        except ValueError:
            sys.exit(f"worst_paths: {tsv}:{number}: unparsed slack {fields[4]}")
        rows.append((slack_ps, fields[2], fields[5], fields[6]))
    if not rows:
        sys.exit(f"worst_paths: no {delay} slack lines in {tsv}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_TIMING_DIR REPORT")
    timing = Path(sys.argv[1])
    lines = []
    for check, mode, corner, delay in TABLES:
        tsv = timing / mode / corner / "sta.tsv"
        if not tsv.is_file():
            sys.exit(f"worst_paths: missing {tsv}")
        by_class = {name: [] for name in CLASSES}
        for slack_ps, kind, endpoint, startpoint in read_slacks(tsv, delay):
            by_class[path_class(endpoint, startpoint)].append((slack_ps, kind, endpoint, startpoint))
        lines.append(f"{check}, {mode} mode, {corner}: {COUNT} worst endpoints of each class, slack in ps")
        for name in CLASSES:
            rows = sorted(by_class[name])[:COUNT]
            lines.append(f"  {name} ({len(by_class[name])} endpoints)")
            if not rows:
                lines.append("    none")
            for slack_ps, kind, endpoint, startpoint in rows:
                lines.append(f"    {slack_ps:8.1f}  {startpoint}  ->  {endpoint}")
        # The SRAM wrappers register the read data at the macro, so the read
        # reaches the pre-adders and the next column from these registers.
        rows = sorted(row for rows in by_class.values() for row in rows if "_ram.read_data" in row[3])[:COUNT]
        lines.append("  of these, from a registered SRAM read")
        for slack_ps, kind, endpoint, startpoint in rows:
            lines.append(f"    {slack_ps:8.1f}  {startpoint}  ->  {endpoint}")
        lines.append("")
    Path(sys.argv[2]).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
