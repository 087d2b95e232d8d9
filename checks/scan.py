#!/usr/bin/env python3
"""Scan shift check: expected chain lengths for the harness, and the verdict on its log."""
import re
import sys

CHAIN_LINE = re.compile(r"^chain \d+ \S+ scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$")
RESULT_LINE = re.compile(r"^SCAN CHAIN (\d+) expected (\d+) measured (\d+) compared (\d+) mismatches (\d+) inverted ([01])$")
DONE_LINE = re.compile(r"^SCAN DONE chains (\d+) failed (\d+) cycles (\d+)$")
TILE_CHAINS = 16
TILES = 16


def read_chains(path):
    """Chains of one level's chain file: port bit to (flops, inversions)."""
    chains = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("  "):
                continue
            match = CHAIN_LINE.match(line.rstrip("\n"))
            if not match or match.group(1) != match.group(2):
                sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
            chains[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if not chains:
        sys.exit(f"FAIL no chains in {path}")
    return chains


def expected(level, tile_file, top_file):
    """Port bit to (flops, inversions, where) for every chain seen at the level's ports."""
    tile = read_chains(tile_file)
    if sorted(tile) != list(range(TILE_CHAINS)):
        sys.exit(f"FAIL {tile_file} holds chains {sorted(tile)}, not 0 to {TILE_CHAINS - 1}")
    if level == "nfp_tile":
        return {bit: (*value, "tile") for bit, value in tile.items()}
    chains = {}
    for copy in range(TILES):
        for bit, value in tile.items():
            chains[TILE_CHAINS * copy + bit] = (*value, f"tile {copy}")
    for bit, value in read_chains(top_file).items():
        if bit in chains:
            sys.exit(f"FAIL {top_file} puts a top chain on tile port {bit}")
        chains[bit] = (*value, "top")
    return chains


def write_lengths(level, tile_file, top_file, out):
    chains = expected(level, tile_file, top_file)
    if sorted(chains) != list(range(len(chains))):
        sys.exit("FAIL the chain files leave scan ports without a chain")
    with open(out, "w") as stream:
        for bit in range(len(chains)):
            stream.write(f"{chains[bit][0]:x}\n")


def report(level, tile_file, top_file, log):
    chains = expected(level, tile_file, top_file)
    results = {}
    done = None
    with open(log) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if re.search(r"error|fatal|assert", line, re.IGNORECASE):
                print(f"FAIL simulator reported: {line}")
                return 1
            if not line.startswith("SCAN "):
                continue
            match = RESULT_LINE.match(line)
            if match:
                results[int(match.group(1))] = [int(field) for field in match.groups()[1:]]
                continue
            match = DONE_LINE.match(line)
            if match:
                done = int(match.group(1))
                continue
            print(f"FAIL unparsed line in {log}: {line}")
            return 1
    if done is None or done != len(chains) or sorted(results) != sorted(chains):
        print(f"FAIL {log}: {len(results)} chain results and {done} at the end, {len(chains)} chains expected")
        return 1

    failures = []
    longest = 0
    for bit in sorted(chains):
        flops, inversions, where = chains[bit]
        wanted, measured, compared, mismatches, inverted = results[bit]
        longest = max(longest, measured)
        if wanted != flops or measured != flops or mismatches or compared <= 1 or inverted != inversions % 2:
            failures.append(f"chain {bit} ({where}): {measured} flops for {flops}, {mismatches} of {compared} "
                            f"bits wrong, inverted {inverted} for {inversions % 2}")
    for failure in failures:
        print(f"FAIL {failure}")
    passed = len(chains) - len(failures)
    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} scan shift {level}: {passed} of {len(chains)} chains deliver the pattern after exactly "
          f"their length (limit: all), longest {longest} flops")
    return 0 if not failures else 1


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("lengths", "report"):
        sys.exit("usage: scan.py lengths|report LEVEL TILE_CHAINS TOP_CHAINS OUT_OR_LOG")
    command, level, tile_file, top_file, path = sys.argv[1:]
    if command == "lengths":
        write_lengths(level, tile_file, top_file, path)
        return 0
    return report(level, tile_file, top_file, path)


if __name__ == "__main__":
    sys.exit(main())
