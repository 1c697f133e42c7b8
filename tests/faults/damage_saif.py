#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# damage_saif.py
# Deliberate test bugs in the power checks' activity files
# ------------------------------------------------------------------------------

import sys
from pathlib import Path


# The named instances' scopes are taken out, with every pin entry in them.
def drop_instances(text, names):
    kept = []
    found = set()
    depth = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if depth:
            depth += line.count("(") - line.count(")")
            continue
        if words[:1] == ["(INSTANCE"] and len(words) == 2 and words[1] in names:
            found.add(words[1])
            depth = 1
            continue
        kept.append(line)
    missing = sorted(set(names) - found)
    if missing:
        sys.exit(f"damage_saif: no scope of {' '.join(missing)}")
    return "".join(kept)


def main():
    if len(sys.argv) < 4 or sys.argv[1] != "drop-instances":
        sys.exit("usage: damage_saif.py drop-instances INSTANCE[,INSTANCE...] FILE.saif...")
    names = sys.argv[2].split(",")
    for path in map(Path, sys.argv[3:]):
        path.write_text(drop_instances(path.read_text(), names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
