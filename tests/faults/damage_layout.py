#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# damage_layout.py
# Deliberate test bugs in built layout files
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path


def components(text):
    start = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = re.search(r"^END COMPONENTS$", text, re.M)
    if not start or not end:
        sys.exit("damage_layout: no COMPONENTS section")
    return start, end


# Only the hold buffers and the macros stay, and the nets go with the rest.
def keep_hold(text):
    start, end = components(text)
    entries = re.findall(r"^\s+- .*?;$", text[start.end():end.start()], re.M | re.S)
    kept = [entry for entry in entries
            if re.match(r"\s+- hold\d+ ", entry) or re.search(r" fake(ram|regfile)\S* ", entry)]
    if not any(re.match(r"\s+- hold\d+ ", entry) for entry in kept):
        sys.exit("damage_layout: no hold buffer in the DEF")
    text = (text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n"
            + text[end.start():])
    return re.sub(r"^NETS \d+ ;$.*?^END NETS$", "NETS 0 ;\nEND NETS", text, flags=re.M | re.S)


# Every RVT cell becomes its SLVT twin.
def all_slvt(text):
    start, end = components(text)
    body, count = re.subn(r"(_ASAP7_75t)_R ", r"\1_SL ", text[start.end():end.start()])
    if not count:
        sys.exit("damage_layout: no RVT cell in the DEF")
    return text[:start.end()] + body + text[end.start():]


# The first coefficient SRAM is turned by 180 degrees.
def rotate_macro(text):
    text, count = re.subn(r"(u_coef_ram\.u_macro fakeram7_256x32 \+ FIXED \( \d+ \d+ \)) N ;", r"\1 S ;",
                          text, count=1)
    if not count:
        sys.exit("damage_layout: no coefficient SRAM in the DEF")
    return text


# The clock pin moves 20 um east along the south edge, off its entry.
def move_clock_pin(text):
    text, count = re.subn(r"(- clk_core \+ NET clk_core .*?\+ FIXED \( )(\d+) (\d+ \) N ;)",
                          lambda match: f"{match.group(1)}{int(match.group(2)) + 20000} {match.group(3)}",
                          text, count=1, flags=re.S)
    if not count:
        sys.exit("damage_layout: no clk_core pin in the DEF")
    return text


# The scan input of one flop, found in the chain table, is tied low, which
# breaks its chain.
def tie_scan_input(text, chains, chain, position):
    instance = None
    for line in Path(chains).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[:2] == [chain, position]:
            instance = fields[2]
    if instance is None:
        sys.exit(f"damage_layout: no flop at position {position} of chain {chain}")
    pattern = re.escape("\\" + instance) + r" \s*\((?:[^;]*?)\.SI\(([^)]*)\)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"damage_layout: no SI pin of {instance} in the netlist")
    return text[:match.start(1)] + "1'b0" + text[match.end(1):]


# The first clock tree buffer changes flavour.
def swap_clock_buffer(text):
    text, count = re.subn(r"(- clkbuf_\S+ \S+_ASAP7_75t)_L ", r"\1_R ", text, count=1)
    if not count:
        sys.exit("damage_layout: no LVT clock buffer in the DEF")
    return text


# Every cell of one spare island goes, with its pins on the nets.
def remove_island(text, island):
    start, end = components(text)
    entries = re.findall(r"^\s+- .*?;$", text[start.end():end.start()], re.M | re.S)
    prefix = f"spare_{island}_"
    kept = [entry for entry in entries if not re.match(rf"\s+- {re.escape(prefix)}\S+ ", entry)]
    if len(kept) == len(entries):
        sys.exit(f"damage_layout: no spare island {island} in the DEF")
    text = (text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n"
            + text[end.start():])
    text, pins = re.subn(rf" \( {re.escape(prefix)}\S+ \S+ \)", "", text)
    print(f"damage_layout: island {island} removed, {len(entries) - len(kept)} cells and {pins} pins")
    return text


# ------------------------------------------------------------------------------
# Hold paths of the leakage recovery
# ------------------------------------------------------------------------------

HOLD_FLOOR_PS = 20.0
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE)")


# DEF name and master of each component, under the timer's names
def masters(text):
    start, end = components(text)
    return {name.replace("\\", ""): (name, master)
            for name, master in re.findall(r"^\s+- (\S+) (\S+) ", text[start.end():end.start()], re.M)}


# Worst hold paths at the fast corner from the slack check's table, tightest
# first, as slack, endpoint and the cells of the data path
def fast_hold_paths(table):
    rows = []
    for line in Path(table).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"damage_layout: unparsed line in {table}: {line}")
        if fields[0] == "hold_fast":
            rows.append((float(fields[2]), fields[1], fields[3].split()))
    if not rows:
        sys.exit(f"damage_layout: no hold path at the fast corner in {table}")
    return sorted(rows)


# The tightest fast-corner hold path between 25 and 50 ps without a swapped
# cell gets one unswapped logic cell in its SLVT flavour. Its endpoint then
# loses hold with a swapped cell on the path while it stays above the floor.
def faster_path_cell(text, table, start_def):
    start = masters(Path(start_def).read_text())
    final = masters(text)
    for slack, endpoint, cells in fast_hold_paths(table):
        if not HOLD_FLOOR_PS + 5.0 <= slack <= 50.0:
            continue
        if any(cell not in final or cell not in start for cell in cells):
            sys.exit(f"damage_layout: a cell on the path to {endpoint} is missing from a DEF")
        if any(start[cell][1] != final[cell][1] for cell in cells):
            continue
        for cell in cells[1:-1]:
            name, master = final[cell]
            if REGISTER.match(master) or not re.search(r"_ASAP7_75t_(R|L)$", master):
                continue
            faster = re.sub(r"_(R|L)$", "_SL", master)
            text, count = re.subn(rf"^(\s+- {re.escape(name)} ){re.escape(master)} ", rf"\g<1>{faster} ",
                                  text, count=1, flags=re.M)
            if count != 1:
                sys.exit(f"damage_layout: no component line of {name}")
            print(f"damage_layout: {cell} from {master} to {faster}, on the hold path to {endpoint} "
                  f"({slack:.3f} ps at the fast corner)")
            return text
    sys.exit("damage_layout: no hold path of 25 to 50 ps with an unswapped logic cell")


# The nets of the fast-corner hold path below the floor whose nets carry the
# most capacitance, without a swapped cell, keep a tenth of their ground
# capacitance in the parasitics. Its endpoint then falls further below the
# floor with no swapped cell on the path.
def light_path_nets(text, table, start_def, final_def):
    start = masters(Path(start_def).read_text())
    final = masters(Path(final_def).read_text())
    name_map = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    if not name_map:
        sys.exit("damage_layout: no name map in the parasitics")
    names = {}
    for line in name_map.group(1).splitlines():
        key, name = line.split(" ", 1)
        names[key] = name.replace("\\", "")

    # Net driven by each cell
    driven = {}
    for net in re.finditer(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(.*?)^\*END$", text, re.M | re.S):
        for line in net.group(3).split("*CAP")[0].splitlines():
            words = line.split()
            if words[:1] == ["*I"] and words[2] == "O":
                cell = words[1].rsplit(":", 1)[0]
                driven[names.get(cell, cell)] = (float(net.group(2)), net.start(), net.end())

    # Path with the most net capacitance
    best = None
    for slack, endpoint, cells in fast_hold_paths(table):
        if slack >= HOLD_FLOOR_PS:
            break
        if any(start.get(cell) != final.get(cell) for cell in cells):
            continue
        nets = sorted({driven[cell] for cell in cells[:-1] if cell in driven}, key=lambda net: net[1])
        load = sum(net[0] for net in nets)
        if nets and (best is None or load > best[0]):
            best = (load, slack, endpoint, nets)
    if best is None:
        sys.exit("damage_layout: no hold path below the floor without a swapped cell")

    load, slack, endpoint, nets = best
    for _, begin, end in reversed(nets):
        lines = text[begin:end].split("\n")
        words = lines[0].split()
        lines[0] = f"{words[0]} {words[1]} {float(words[2]) * 0.1:g}"
        section = None
        for index, line in enumerate(lines):
            if line.startswith("*"):
                section = line.split()[0]
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) == 3:
                lines[index] = f"{fields[0]} {fields[1]} {float(fields[2]) * 0.1:g}"
        text = text[:begin] + "\n".join(lines) + text[end:]
    print(f"damage_layout: {len(nets)} nets of {load * 1000:.2f} fF on the hold path to {endpoint} "
          f"({slack:.3f} ps at the fast corner) keep a tenth of their capacitance")
    return text


# The first routed net outside a list of nets takes its first wire one metal
# higher, as a router that moved a held net would leave it.
def move_held_wire(text, nets_file):
    listed = set(Path(nets_file).read_text().split())
    section = re.search(r"^NETS \d+ ;$.*?^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit("damage_layout: no NETS section")
    for entry in re.finditer(r"^\s+- (\S+) .*?;$", section.group(0), re.M | re.S):
        if entry.group(1) in listed:
            continue
        moved, count = re.subn(r"\+ ROUTED M(\d) ", lambda match: f"+ ROUTED M{int(match.group(1)) + 1} ",
                               entry.group(0), count=1)
        if count:
            begin = section.start() + entry.start()
            print(f"damage_layout: the first wire of {entry.group(1)} moved one metal up")
            return text[:begin] + moved + text[begin + len(entry.group(0)):]
    sys.exit("damage_layout: no routed net outside the list")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: damage_layout.py keep-hold|all-slvt|rotate-macro|move-clock-pin|swap-clock-buffer DEF, "
                 "faster-path-cell DEF SLACK_TABLE START_DEF, light-path-nets SPEF SLACK_TABLE START_DEF DEF, "
                 "tie-si NETLIST CHAIN_TABLE CHAIN POSITION, remove-island DEF ISLAND, or move-held-wire DEF NETS")
    action, path = sys.argv[1], Path(sys.argv[2])
    text = path.read_text()
    if action == "keep-hold":
        text = keep_hold(text)
    elif action == "all-slvt":
        text = all_slvt(text)
    elif action == "rotate-macro":
        text = rotate_macro(text)
    elif action == "move-clock-pin":
        text = move_clock_pin(text)
    elif action == "swap-clock-buffer":
        text = swap_clock_buffer(text)
    elif action == "faster-path-cell" and len(sys.argv) == 5:
        text = faster_path_cell(text, *sys.argv[3:5])
    elif action == "light-path-nets" and len(sys.argv) == 6:
        text = light_path_nets(text, *sys.argv[3:6])
    elif action == "tie-si" and len(sys.argv) == 6:
        text = tie_scan_input(text, *sys.argv[3:6])
    elif action == "move-held-wire" and len(sys.argv) == 4:
        text = move_held_wire(text, sys.argv[3])
    elif action == "remove-island" and len(sys.argv) == 4:
        text = remove_island(text, sys.argv[3])
    else:
        sys.exit(f"damage_layout: unknown action {action}")
    path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
