#!/usr/bin/env python3
"""Verdict on a four-state reset run: xprop.py LEVEL LOG EXIT_STATUS"""
import re
import sys

SIGNAL_LINE = re.compile(r"^XPROP (\S+) samples (\d+) unknown (\d+)$")
DONE_LINE = re.compile(r"^XPROP DONE signals (\d+)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: xprop.py LEVEL LOG EXIT_STATUS")
    level, log, status = sys.argv[1:]
    signals = {}
    done = None
    problems = []
    with open(log) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if re.search(r"\berror\b|fatal|assertion", line, re.IGNORECASE):
                problems.append(f"simulator reported: {line.strip()}")
            if not line.startswith("XPROP "):
                continue
            match = SIGNAL_LINE.match(line)
            if match:
                signals[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = DONE_LINE.match(line)
            if match:
                done = int(match.group(1))
                continue
            problems.append(f"unparsed line: {line}")
    if status != "0":
        problems.append(f"simulator exit status {status}")
    if done is None or done != len(signals) or not signals:
        problems.append(f"{len(signals)} signals reported, {done} announced at the end")

    for name, (samples, unknown) in signals.items():
        verdict = "PASS" if samples > 0 and unknown == 0 else "FAIL"
        print(f"{verdict} {level} {name}: unknown in {unknown} of {samples} cycles after reset (limit 0)")
        if verdict == "FAIL":
            problems.append(f"{name} unknown")
    for problem in problems[:20]:
        print(f"FAIL {level}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
