#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_table.py
# Leakage and mean delay of each kit cell at one corner
# ------------------------------------------------------------------------------

"""Writes cell, leakage in nW and mean delay in ps, read from Liberty files.

The leakage is the mean over the states that the Liberty file lists.

The mean delay is the mean of every cell_rise and cell_fall table entry of the
cell. It only ranks the flavours of one cell against each other.
"""

import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LEAKAGE = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{")
VALUE = re.compile(r"^\s*value\s*:\s*([-0-9.eE+]+)")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;", re.S)
UNIT = re.compile(r"^\s*(leakage_power_unit|time_unit)\s*:\s*\"?1([a-zA-Z]+)\"?")
SCALE = {"leakage_power_unit": {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6},
         "time_unit": {"ps": 1.0, "ns": 1e3}}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        lines = text.readlines()
    scale = {}
    cells = {}
    cell = None
    index = 0
    while index < len(lines):
        line = lines[index]
        unit = UNIT.match(line)
        if unit:
            scale[unit.group(1)] = SCALE[unit.group(1)][unit.group(2)]
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            cells[cell] = {"states": {}, "delays": []}
        elif cell and LEAKAGE.match(line):
            value, when = None, ""
            while "}" not in lines[index]:
                index += 1
                if VALUE.match(lines[index]):
                    value = float(VALUE.match(lines[index]).group(1))
                elif WHEN.match(lines[index]):
                    when = WHEN.match(lines[index]).group(1)
            if value is None:
                sys.exit(f"cell_table.py: leakage group without a value in {cell} of {path}")
            states = cells[cell]["states"]
            states[when] = states.get(when, 0.0) + value
        elif cell and TABLE.match(line):
            block = []
            while "}" not in lines[index]:
                index += 1
                block.append(lines[index])
            found = VALUES.search("".join(block))
            if found:
                numbers = re.findall(r"[-0-9.eE+]+", found.group(1).replace("\\", " "))
                cells[cell]["delays"].extend(float(n) for n in numbers)
        index += 1
    if set(scale) != set(SCALE):
        sys.exit(f"cell_table.py: no units in {path}")
    return cells, scale


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_table.py OUT.tsv LIBERTY...")
    rows = []
    for path in sys.argv[2:]:
        cells, scale = read(path)
        for name, cell in cells.items():
            if not cell["states"] or not cell["delays"]:
                continue
            mean = sum(cell["delays"]) / len(cell["delays"]) * scale["time_unit"]
            leakage = sum(cell["states"].values()) / len(cell["states"])
            rows.append((name, leakage * scale["leakage_power_unit"], mean))
    if not rows:
        sys.exit("cell_table.py: no cell with leakage and delay tables read")
    with open(sys.argv[1], "w") as out:
        out.write("cell\tleakage_nw\tmean_delay_ps\n")
        for name, leakage, mean in sorted(rows):
            out.write(f"{name}\t{leakage:.4f}\t{mean:.3f}\n")
    print(f"cell_table: {len(rows)} cells written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
