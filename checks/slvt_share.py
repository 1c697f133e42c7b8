#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a layout
# ------------------------------------------------------------------------------

import re
import sys

LIMIT_PCT = 32.0
MACROS = ("fakeram7_256x32", "fakeregfile_32x46")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(path):
    declared = None
    found = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    sys.exit(f"slvt_share: unparsed component line: {line.strip()}")
                found.append((words[1], words[2]))
    if declared is None:
        sys.exit(f"slvt_share: no COMPONENTS section in {path}")
    if len(found) != declared:
        sys.exit(f"slvt_share: {len(found)} components read, {declared} declared in {path}")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py LAYOUT.def")
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, master in components(sys.argv[1]):
        if master in MACROS or PHYSICAL.match(master):
            continue
        flavour = CELL.search(master)
        if not flavour:
            sys.exit(f"slvt_share: {name} has a master of no known threshold voltage: {master}")
        counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        sys.exit("slvt_share: no standard cells")
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"FIGURE slvt_pct {share:.1f} limit {LIMIT_PCT:.0f} {verdict} ({sys.argv[1]})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
