#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# variants.py
# Threshold-voltage variants of cells, by LEF geometry
# ------------------------------------------------------------------------------

"""Compares the R, L and SL variants of the cells of a layout.

table OUT START_DEF LEF...    writes, for each cell used, whether its variants
                              have the same size, site, pins and obstructions
check START_DEF FINAL_DEF LEF...  passes only if every cell of the final layout
                              is the start's cell, in the same place, or a
                              variant of equal geometry, and no clock cell
                              changed
"""

import re
import sys
from collections import defaultdict

VTS = ("R", "L", "SL")
SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
IMPLANT = re.compile(r"^(R|L|SL)VT(N|P)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """Macro name to its geometry: size, site, class, symmetry, pins, obstructions."""
    macros = {}
    for path in paths:
        with open(path) as text:
            lines = [line.split("#")[0].strip() for line in text]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                body = []
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    body.append(lines[index])
                    index += 1
                macros[name] = geometry(name, body)
            index += 1
    if not macros:
        sys.exit("variants.py: no MACRO read from the LEF files")
    return macros


def geometry(name, body):
    shape = {"pins": {}, "obs": []}
    pin = None
    layer = None
    for line in body:
        words = line.rstrip(" ;").split()
        if not words:
            continue
        key = words[0]
        if key == "FOREIGN":
            continue
        if key == "PIN":
            pin = words[1]
            shape["pins"][pin] = []
        elif key == "OBS":
            pin = "OBS"
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "LAYER":
            # The threshold implant is the one layer in which flavours may
            # differ, so its name is kept without the flavour.
            layer = IMPLANT.sub(r"VT\2", words[1])
        elif key in ("RECT", "POLYGON"):
            target = shape["obs"] if pin == "OBS" else shape["pins"][pin]
            target.append((layer, key, tuple(words[1:])))
        elif pin not in (None, "OBS"):
            shape["pins"][pin].append(tuple(words))
        elif pin is None and key in ("SIZE", "SITE", "CLASS", "SYMMETRY", "ORIGIN"):
            shape[key] = tuple(words[1:])
    for pin in shape["pins"]:
        shape["pins"][pin] = sorted(shape["pins"][pin])
    shape["obs"] = sorted(shape["obs"])
    return shape


def difference(first, second):
    """The first item in which two geometries differ, or None."""
    for key in ("SIZE", "SITE", "CLASS", "SYMMETRY", "ORIGIN"):
        if first.get(key) != second.get(key):
            return key.lower()
    if sorted(first["pins"]) != sorted(second["pins"]):
        return "pin names"
    for pin in first["pins"]:
        if first["pins"][pin] != second["pins"][pin]:
            return f"pin {pin}"
    if first["obs"] != second["obs"]:
        return "obstructions"
    return None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Components with master, place and orientation, and the clock nets' cells."""
    components = {}
    clock_cells = set()
    declared = None
    section = None
    net_text = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            words = stripped.split()
            if words[:1] == ["COMPONENTS"]:
                section, declared = "components", int(words[1])
                continue
            if words[:1] == ["NETS"]:
                section = "nets"
                continue
            if words[:1] == ["END"] and section:
                if section == "nets" and net_text:
                    clock_cells |= clock_net_cells(" ".join(net_text))
                section = None
                continue
            if section == "components" and words[:1] == ["-"]:
                match = COMPONENT.match(stripped)
                if not match:
                    sys.exit(f"variants.py: unparsed component line in {path}: {stripped}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if words[:1] == ["-"] and net_text:
                    clock_cells |= clock_net_cells(" ".join(net_text))
                    net_text = []
                if words[:1] == ["-"] or net_text:
                    net_text.append(stripped)
    if declared is None or declared != len(components):
        sys.exit(f"variants.py: {len(components)} components read, {declared} declared in {path}")
    return components, clock_cells


def clock_net_cells(text):
    """Cells on a net marked USE CLOCK, clock gates and tree buffers with their sinks."""
    if "+ USE CLOCK" not in text:
        return set()
    head = text.split("+")[0]
    return {inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"}


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

def variant_table(out_path, start_def, lefs):
    macros = read_lefs(lefs)
    components, _ = read_def(start_def)
    bases = sorted({SUFFIX.match(master).group(1) for master, *_ in components.values()
                    if SUFFIX.match(master)})
    equal = 0
    with open(out_path, "w") as out:
        out.write("cell\tflavours\tgeometry\n")
        for base in bases:
            present = [vt for vt in VTS if f"{base}_ASAP7_75t_{vt}" in macros]
            reference = macros[f"{base}_ASAP7_75t_{present[0]}"]
            differs = [f"{vt}: {difference(reference, macros[f'{base}_ASAP7_75t_{vt}'])}"
                       for vt in present[1:]
                       if difference(reference, macros[f"{base}_ASAP7_75t_{vt}"])]
            same = len(present) == len(VTS) and not differs
            equal += same
            verdict = "equal" if same else "; ".join(differs) or "missing flavour"
            out.write(f"{base}\t{' '.join(present)}\t{verdict}\n")
    print(f"FIGURE variant_cells {len(bases)} used, {equal} with three flavours of equal geometry, "
          f"{len(bases) - equal} kept out of the swap ({out_path})")


def swap_check(start_def, final_def, lefs):
    macros = read_lefs(lefs)
    start, start_clock = read_def(start_def)
    final, _ = read_def(final_def)
    faults = []
    swapped = 0
    for name in sorted(set(start) | set(final)):
        if name not in final or name not in start:
            faults.append(f"{name} is {'removed' if name in start else 'added'}")
            continue
        (was, *place), (now, *new_place) = start[name], final[name]
        if place != new_place:
            faults.append(f"{name} moved from {place} to {new_place}")
        if was == now:
            continue
        old, new = SUFFIX.match(was), SUFFIX.match(now)
        if not old or not new or old.group(1) != new.group(1):
            faults.append(f"{name} changed from {was} to {now}, not a flavour of the same cell")
            continue
        if was not in macros or now not in macros:
            faults.append(f"{name}: no LEF for {was} or {now}")
            continue
        differs = difference(macros[was], macros[now])
        if differs:
            faults.append(f"{name}: {was} and {now} differ in {differs}")
        if name in start_clock or now.startswith("ICG"):
            faults.append(f"{name} is a clock cell and changed from {was} to {now}")
        swapped += 1
    for fault in faults[:20]:
        print(f"swap fault: {fault}")
    verdict = "PASS" if not faults and swapped else "FAIL"
    print(f"FIGURE swap_faults {len(faults)} limit 0 {verdict} ({swapped} cells swapped, {final_def})")
    return verdict == "PASS"


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("table", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "table":
        variant_table(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif not swap_check(sys.argv[2], sys.argv[3], sys.argv[4:]):
        sys.exit(1)


if __name__ == "__main__":
    main()
