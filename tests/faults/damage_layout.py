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


# The first hold slack at the fast corner falls by 1 ps in an endpoint table.
def lower_hold(text):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "hold_fast" and float(fields[2]) < 20.0:
            lines[index] = "\t".join([fields[0], fields[1], f"{float(fields[2]) - 1.0:.3f}"])
            return "\n".join(lines) + "\n"
    sys.exit("damage_layout: no hold slack below 20 ps in the table")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: damage_layout.py keep-hold|all-slvt|rotate-macro|swap-clock-buffer DEF, "
                 "lower-hold ENDPOINT_TABLE, or tie-si NETLIST CHAIN_TABLE CHAIN POSITION")
    action, path = sys.argv[1], Path(sys.argv[2])
    text = path.read_text()
    if action == "keep-hold":
        text = keep_hold(text)
    elif action == "all-slvt":
        text = all_slvt(text)
    elif action == "rotate-macro":
        text = rotate_macro(text)
    elif action == "swap-clock-buffer":
        text = swap_clock_buffer(text)
    elif action == "lower-hold":
        text = lower_hold(text)
    elif action == "tie-si" and len(sys.argv) == 6:
        text = tie_scan_input(text, *sys.argv[3:6])
    else:
        sys.exit(f"damage_layout: unknown action {action}")
    path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
