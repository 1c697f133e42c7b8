#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py
# Kit cell models for every threshold voltage
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# The kit models only the RVT cells (suffix _R). The LVT and SLVT cells have
# the same function, so their modules are copies under the other suffixes. Each
# model file repeats the same primitives, which are kept once.

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
SUFFIXES = ["_R", "_L", "_SL"]

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)(.*?)^end\1\b", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")
    source = Path(sys.argv[1])
    primitives = {}
    modules = {}
    for group in GROUPS:
        files = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {source}, found {len(files)}")
        for kind, name, body in BLOCK.findall(files[0].read_text()):
            text = f"{kind} {name}{body}end{kind}\n"
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                modules[name] = text
    for name in re.findall(r"^module\s+(\w+)", (source / "empty.v").read_text(), re.M):
        modules.setdefault(name, f"module {name};\nendmodule\n")
    if not any(name.startswith("SDFHx1_") for name in modules):
        sys.exit("cell_models: no scan flop model found")

    lines = ["`timescale 1ns/10ps\n", "`celldefine\n"]
    lines += primitives.values()
    for suffix in SUFFIXES:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("_R")] + suffix
            lines.append(text.replace(name, renamed, 1))
    lines.append("`endcelldefine\n")
    Path(sys.argv[2]).write_text("".join(lines))
    print(f"cell_models: {len(primitives)} primitives, {len(modules)} cells in {len(SUFFIXES)} voltages")


if __name__ == "__main__":
    main()
