#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# classes.py
# Counts setup endpoints by path class from an endpoint table of retime.tcl or
# an endpoint report of synthesis
# ------------------------------------------------------------------------------
"""Usage: classes.py FILE [LIMIT_PS]

Each endpoint falls in a class named by its unit and register and those of its
startpoint. Endpoints with a slack below LIMIT_PS (0 by default) are counted,
and every class is printed with its count and worst slack. A line that is
neither a header nor an endpoint stops the count with an error."""
import re
import sys
from collections import Counter


def register_class(name):
    name = name.replace("\\", "").split("/")[0]
    column = re.match(r"u_path[01]\.g_column\[\d\]\.u_column\.([a-z_]+)", name)
    if column:
        return "column." + column.group(1)
    unit = re.match(r"(u_[a-z_]+)\.(?:g_[a-z_]+\[\d+\]\.)?([a-z_]+)", name)
    if unit:
        return unit.group(1) + "." + unit.group(2)
    return name.split("[")[0]


def endpoints(path):
    report = re.compile(r"Endpoint (\S+), slack (-?[0-9.]+), from (\S+)$")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("endpoint\t"):
                continue
            match = report.match(line)
            if match:
                yield match.group(1), float(match.group(2)), match.group(3)
                continue
            fields = line.split("\t")
            if len(fields) == 4:
                yield fields[0], float(fields[2]), fields[3]
                continue
            sys.exit(f"classes: {path}:{number}: line not understood")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    count, worst, total = Counter(), {}, 0
    for end, slack, start in endpoints(sys.argv[1]):
        if slack >= limit:
            continue
        total += 1
        key = f"{register_class(end)} <- {register_class(start)}"
        count[key] += 1
        worst[key] = min(worst.get(key, slack), slack)
    print(f"classes: {total} endpoints below {limit:+.1f} ps in {len(count)} classes")
    for key, number in sorted(count.items(), key=lambda item: (worst[item[0]], -item[1])):
        print(f"{number:6d} {worst[key]:8.1f}  {key}")


if __name__ == "__main__":
    main()
