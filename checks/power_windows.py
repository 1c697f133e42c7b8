#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_windows.py
# Workload activity in its load and idle windows
# ------------------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

SCOPE = "csf_tb.dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result


def port_activity(saif, port):
    text = saif.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    entry = re.search(r"^\(" + re.escape(port) + r" \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$",
                      text, re.M)
    if not duration or not entry:
        sys.exit(f"power_windows: no duration or no {port} entry in {saif}")
    return int(duration.group(1)), [int(value) for value in entry.groups()]


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: power_windows.py OUTPUT_DIR -- SIMULATION COMMAND")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    command = sys.argv[3:]

    # Whole run, which must pass and gives the windows
    full = run(command, folder / "workload.log")
    lines = [line for line in full.stdout.splitlines() if line.strip()]
    if full.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"power_windows: the workload run failed, see {folder / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", full.stdout, re.M))

    # One run for each window, ended at the window's end
    summary = []
    for name, (start_key, end_key) in WINDOWS.items():
        if start_key not in figures or end_key not in figures:
            sys.exit(f"power_windows: the workload run printed no {start_key} or {end_key}")
        start_ps = round(float(figures[start_key]) * 1000)
        end_ps = round(float(figures[end_key]) * 1000)
        saif = folder / f"{name}.saif"
        saif.unlink(missing_ok=True)
        window = run(command + ["--window", str(saif), SCOPE, str(start_ps), str(end_ps)],
                     folder / f"{name}.log")
        if window.returncode != 0 or not saif.exists():
            sys.exit(f"power_windows: the {name} window run failed, see {folder / (name + '.log')}")
        duration, (low, high, unknown, toggles) = port_activity(saif, "in_valid")
        # The testbench prints its window edges to 0.1 ns, so under a clock that
        # is not a whole number of nanoseconds a window ends at the last event
        # before the printed end.
        if not 0 <= (end_ps - start_ps) - duration < 1000:
            sys.exit(f"power_windows: {saif} lasts {duration} ps, not {end_ps - start_ps}")
        if name == "idle" and (high != 0 or toggles != 0 or unknown != 0):
            sys.exit(f"power_windows: in_valid is not low for the whole idle window ({high} ps high)")
        if name == "load" and toggles == 0:
            sys.exit("power_windows: in_valid never toggles in the load window")
        summary.append(f"{name} {start_ps} {end_ps} {saif}")
        print(f"power_windows: {name} window {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns, "
              f"in_valid high {high} ps, {toggles} toggles")
    (folder / "windows.txt").write_text("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
