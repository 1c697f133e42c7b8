#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pins.py
# Signal pins of a finished layout as a DEF pin section
# ------------------------------------------------------------------------------
"""Usage: pins.py LAYOUT_DEF OUT_DEF TITLE

Writes the signal pins of LAYOUT_DEF, shape and place, as the PINS section
that the floorplan copies when PIN_DEF names it. Supply pins are left out,
since the grid draws them. A pin without exactly one shape and one place
stops the run. TITLE names the layouts in the file's first line."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pins: no PINS section in {sys.argv[1]}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1)
    pins = []
    for entry in re.split(r"\n(?=    - )", section.group(2).strip("\n")):
        entry = entry.strip()
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) N", entry)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"pins: {entry.splitlines()[0]} has {len(shapes)} shapes and {len(places)} places")
        pins.append(entry)
    with open(sys.argv[2], "w") as out:
        out.write(f"# Signal pins of {sys.argv[3]}, written by flow/pins.py.\n")
        out.write("# The floorplan copies them when PIN_DEF names this file.\n")
        out.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"PINS {len(pins)} ;\n")
        for entry in pins:
            out.write("    " + entry + "\n")
        out.write("END PINS\n")
    print(f"pins: {len(pins)} signal pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
