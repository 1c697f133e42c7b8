#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reach_check.py
# Outputs marked valid ahead of an overrun's hold
# ------------------------------------------------------------------------------

import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import csf_model as model

# One line of the testbench for each overrun
LINE = re.compile(r"^REACH first_sample (-?\d+) ratio (\d+) outputs (-?\d+) last_output (-?\d+) (.*)$")


def check_line(match):
    first_sample, ratio, outputs, last_output = (int(value) for value in match.group(1, 2, 3, 4))
    if first_sample < 0 or last_output < 0 or ratio not in (1, 2, 4, 8):
        return "incomplete line"

    # No output that the overrun's first sample can reach may be marked valid
    reached = model.first_output_reached(first_sample, ratio)
    if outputs >= reached or last_output >= reached:
        return (f"{outputs} outputs marked valid, the last of index {last_output}, and the first sample "
                f"{first_sample} reaches output {reached} at ratio {ratio}")
    return None


def main(paths):
    checked = 0
    failures = []
    for path in paths:
        with open(path) as log:
            for line in log:
                match = LINE.match(line.strip())
                if not match:
                    continue
                checked += 1
                fault = check_line(match)
                if fault:
                    failures.append(f"{os.path.basename(path)}: {match.group(5)}: {fault}")

    if failures:
        for failure in failures:
            print(f"REACH FAIL: {failure}")
        return 1
    if checked == 0:
        print("REACH FAIL: no overrun reported in " + " ".join(paths))
        return 1
    print(f"REACH PASS {checked} overruns, no output marked valid at or beyond the first that each could reach")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
