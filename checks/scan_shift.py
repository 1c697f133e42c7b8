#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Chain lengths to the scan shift simulation
# ------------------------------------------------------------------------------

import subprocess
import sys

CHAINS = 8


def chain_lengths(path):
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "position", "instance"]:
            sys.exit(f"scan_shift: unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"scan_shift: unparsed line {number} of {path}: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            if position != lengths.get(chain, 0):
                sys.exit(f"scan_shift: chain {chain} skips to position {position} at line {number}")
            lengths[chain] = position + 1
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: chains {sorted(lengths)} in {path}, expected 0 to {CHAINS - 1}")
    return lengths


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: scan_shift.py SCAN_CHAINS.tsv -- SIMULATION COMMAND")
    lengths = chain_lengths(sys.argv[1])
    print("scan_shift: chain lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))
    command = sys.argv[3:] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    run = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    sys.stderr.write(run.stderr)
    if run.returncode == 0 and "FIGURE scan_chains_failed 0 " not in run.stdout:
        sys.exit("scan_shift: the simulation gave no passing figure")
    return run.returncode


if __name__ == "__main__":
    sys.exit(main())
