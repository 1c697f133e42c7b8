# ------------------------------------------------------------------------------
# held_wires.py
# Wires of the 1.7 nets that the ECO holds
# ------------------------------------------------------------------------------

"""Held wires of a functional ECO that adds cells.

held_wires.py START_DEF FINAL_DEF NETS NEIGHBOURS REPORT

Fails unless every net of the start DEF that is in neither NETS (the nets
that the edit routes) nor NEIGHBOURS (the nets that the plan lets the
router move) keeps its entry of the NETS section, pins and wires included,
and unless every neighbour is present in both DEFs. The cells and the
outline are sign-off's frozen check, so the sections outside NETS are not
compared here. The report lists the nets that changed, by group.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "c3_overrun_hold"))
import wires  # noqa: E402  (the DEF reader of the metal-only ECO)


def net_entries(path):
    lines = wires.read_lines(path)
    start, end = wires.section(lines, "NETS")
    return dict(wires.entries(lines[start + 1:end]))


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    start_def, final_def, nets_file, neighbours_file, report = sys.argv[1:]
    old = net_entries(start_def)
    new = net_entries(final_def)
    routed = set(wires.net_names(nets_file))
    neighbours = set(wires.net_names(neighbours_file))
    changed = {name for name in set(old) | set(new) if old.get(name) != new.get(name)}

    failures = []
    held_changed = sorted(changed - routed - neighbours)
    if held_changed:
        failures.append(f"{len(held_changed)} held nets changed: {' '.join(held_changed[:20])}")
    missing = sorted(name for name in neighbours if name not in old or name not in new)
    if missing:
        failures.append(f"neighbours missing from a DEF: {' '.join(missing)}")
    removed = sorted(set(old) - set(new))
    if removed:
        failures.append(f"{len(removed)} nets of the start are gone: {' '.join(removed[:20])}")

    lines = [
        f"nets of the start             {len(old)}",
        f"nets of the final layout      {len(new)}",
        f"nets routed by the edit       {len(changed & routed)} of {len(routed)} listed",
        f"nets added                    {len(set(new) - set(old))}",
        f"neighbours moved              {len(changed & neighbours)} of {len(neighbours)} allowed"
        + (f" ({' '.join(sorted(changed & neighbours))})" if changed & neighbours else ""),
        f"held nets changed             {len(held_changed)}",
        f"nets changed in all           {len(changed)}",
    ]
    lines += [f"FAIL: {failure}" for failure in failures]
    Path(report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise SystemExit(1)
    print("WIRES PASS")


if __name__ == "__main__":
    main()
