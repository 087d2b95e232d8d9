#!/usr/bin/env python3
"""SLVT share of the standard cells in gate netlists: slvt.py LEVEL:STAGE:NETLIST ..."""
import re
import sys

LIMIT_PERCENT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count(path):
    """Standard cells and SLVT cells of a flat netlist, and the other masters it instantiates."""
    cells = 0
    slvt = 0
    others = set()
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if not STANDARD_CELL.search(master):
                others.add(master)
                continue
            if PHYSICAL_ONLY.match(master):
                continue
            cells += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    return cells, slvt, others, modules


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: slvt.py LEVEL:STAGE:NETLIST ...")
    failures = 0
    for argument in sys.argv[1:]:
        try:
            level, stage, path = argument.split(":", 2)
            cells, slvt, others, modules = count(path)
        except (ValueError, OSError) as error:
            print(f"FAIL {argument}: {error}")
            failures += 1
            continue
        if modules != 1 or cells == 0:
            print(f"FAIL {level} {stage} ({path}): {modules} modules and {cells} standard cells, one flat module expected")
            failures += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        macros = f", macros {' '.join(sorted(others))} not counted" if others else ""
        print(f"{verdict} {level} {stage} ({path}): SLVT {slvt} of {cells} standard cells, "
              f"{share:.1f}% (limit {LIMIT_PERCENT:.0f}%){macros}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
