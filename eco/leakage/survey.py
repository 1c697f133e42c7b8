#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# survey.py
# Leakage tables of one or two survey files
# ------------------------------------------------------------------------------

import csv
import math
import sys
from collections import defaultdict

VTS = ("SL", "L", "R")
CLASSES = ("data", "sram_wrapper", "register", "scan_enable", "hold", "clock", "spare")
BANDS = ((-math.inf, 20), (20, 50), (50, 100), (100, 200), (200, math.inf))
COLUMNS = ("instance", "master", "vt", "class", "leakage_nw", "setup_ps", "hold_ps")


def read(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows or tuple(rows[0].keys()) != COLUMNS:
        sys.exit(f"survey.py: {path} has no survey table")
    for row in rows:
        if row["vt"] not in VTS or row["class"] not in CLASSES:
            sys.exit(f"survey.py: unparsed row in {path}: {row}")
        row["leakage_nw"] = float(row["leakage_nw"])
        row["setup_ps"] = float(row["setup_ps"])
    return rows


def band_of(slack):
    if math.isinf(slack):
        return "unconstrained"
    for low, high in BANDS:
        if low <= slack < high:
            return label(low, high)
    raise ValueError(slack)


def label(low, high):
    if math.isinf(low):
        return f"below {high} ps"
    if math.isinf(high):
        return f"{low} ps and more"
    return f"{low} to {high} ps"


def table(title, keys, rows, key_of):
    count = defaultdict(int)
    leak = defaultdict(float)
    for row in rows:
        key = key_of(row)
        count[key, row["vt"]] += 1
        leak[key, row["vt"]] += row["leakage_nw"]
    total = sum(leak.values())
    width = max(len(title), *(len(k) for k in keys), 5)
    header = f"{title:<{width}}" + "".join(f" {vt + ' cells':>9} {vt + ' uW':>9}" for vt in VTS) \
        + f" {'uW':>9} {'share':>6}"
    rule = " ".join("=" * len(part) for part in header_parts(width))
    lines = [rule, header, rule]
    for key in keys:
        cells = [count[key, vt] for vt in VTS]
        watts = [leak[key, vt] / 1000 for vt in VTS]
        if not any(cells):
            continue
        row_total = sum(watts)
        lines.append(f"{key:<{width}}" + "".join(f" {c:>9} {w:>9.2f}" for c, w in zip(cells, watts))
                     + f" {row_total:>9.2f} {100 * row_total * 1000 / total:>5.1f}%")
    cells = [sum(count[k, vt] for k in keys) for vt in VTS]
    watts = [sum(leak[k, vt] for k in keys) / 1000 for vt in VTS]
    lines.append(rule)
    lines.append(f"{'total':<{width}}" + "".join(f" {c:>9} {w:>9.2f}" for c, w in zip(cells, watts))
                 + f" {sum(watts):>9.2f} {100.0:>5.1f}%")
    lines.append(rule)
    return "\n".join(lines)


def header_parts(width):
    return [" " * width] + [" " * 9] * (2 * len(VTS)) + [" " * 9, " " * 6]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: survey.py SURVEY.tsv [BEFORE.tsv]")
    rows = read(sys.argv[1])
    bands = [label(low, high) for low, high in BANDS] + ["unconstrained"]
    print(table("class", CLASSES, rows, lambda row: row["class"]))
    print()
    print(table("setup slack", bands, rows, lambda row: band_of(row["setup_ps"])))
    print()
    total = sum(row["leakage_nw"] for row in rows) / 1000
    slvt = sum(1 for row in rows if row["vt"] == "SL")
    print(f"FIGURE cell_leakage_uw {total:.2f}")
    print(f"FIGURE slvt_cells {slvt} of {len(rows)} ({100.0 * slvt / len(rows):.2f}%)")
    spares = [row for row in rows if row["class"] == "spare"]
    print(f"FIGURE spare_cells {len(spares)}, {sum(row['leakage_nw'] for row in spares) / 1000:.2f} uW")
    if len(sys.argv) == 3:
        before = {row["instance"]: row for row in read(sys.argv[2])}
        swapped = [row for row in rows if row["instance"] in before
                   and before[row["instance"]]["master"] != row["master"]]
        moves = defaultdict(int)
        for row in swapped:
            moves[before[row["instance"]]["vt"], row["vt"]] += 1
        was = sum(row["leakage_nw"] for row in before.values()) / 1000
        print(f"FIGURE cells_swapped {len(swapped)} ("
              + ", ".join(f"{a} to {b}: {n}" for (a, b), n in sorted(moves.items())) + ")")
        print(f"FIGURE cell_leakage_before_uw {was:.2f} after {total:.2f} "
              f"({100.0 * (was - total) / was:.1f}% less)")


if __name__ == "__main__":
    main()
