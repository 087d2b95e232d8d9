#!/usr/bin/env python3
"""Busy and idle windows of the workload run as shell assignments: power_windows.py RUN_LOG [WINDOW_LOG ...]"""
import re
import sys

NAMES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")


def figures(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^FIGURE (\w+) (-?\d+)$", line.strip())
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_windows.py RUN_LOG [WINDOW_LOG ...]")
    run = sys.argv[1]
    with open(run) as stream:
        lines = [line.strip() for line in stream]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"] or any(line.startswith("BENCH ERROR") for line in lines):
        sys.exit(f"FAIL workload run {run} did not pass")
    values = figures(run)
    missing = [name for name in NAMES if name not in values]
    if missing:
        sys.exit(f"FAIL workload run {run} prints no {' '.join(missing)}")
    busy_start, busy_end, idle_start, idle_end = (values[name] for name in NAMES)
    if not 0 < busy_start < busy_end <= idle_start < idle_end:
        sys.exit(f"FAIL windows out of order in {run}: {values}")

    # A window run must print the same figures as the full run up to where it stops.
    for window_log in sys.argv[2:]:
        seen = figures(window_log)
        for name, value in seen.items():
            if values.get(name) != value:
                sys.exit(f"FAIL {window_log} gives {name} {value}, the full run {values.get(name)}")
        with open(window_log) as stream:
            if not any(line.startswith("POWER WINDOW ") for line in stream):
                sys.exit(f"FAIL {window_log} did not finish its window")

    print(f"busy_from={busy_start} busy_to={busy_end} idle_from={idle_start} idle_to={idle_end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
