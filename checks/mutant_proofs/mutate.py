#!/usr/bin/env python3
"""Copy the RTL into a build folder with one survivor's mutation applied."""

import shutil
import sys
from pathlib import Path

# survivor: edits of (file, line, text on that line, replacement)
# Survivor 6 is one entry of one FIFO, g_hub[3].u_hub.g_fifo[2].u_fifo.g_entry[4]. At FIFO scope
# the entry's term goes; at hub scope (6h) the copy of the FIFO takes the entry as a parameter and
# only that hub and FIFO set it. Survivors 5 and 96 are caught by the testbench.
MUTATIONS = {
    "6h": [("rtl/nfp_cand_fifo.sv", 4, "(", "#(parameter int UNRESET_ENTRY = -1)\n("),
          ("rtl/nfp_cand_fifo.sv", 48, "|| !reset_n)", "|| ((entry == UNRESET_ENTRY) ? 1'b0 : !reset_n))"),
          ("rtl/nfp_hub.sv", 150, "nfp_cand_fifo u_fifo (",
           "nfp_cand_fifo #(.UNRESET_ENTRY((HUB == 3 && tile == 2) ? 4 : -1)) u_fifo (")],
    "6": [("rtl/nfp_cand_fifo.sv", 48, "|| !reset_n)", "|| ((entry == 4) ? 1'b0 : !reset_n))")],
    "8": [("rtl/nfp_ingress.sv", 321, "record_ready && wake", "record_ready && 1'b1")],
    "21": [("rtl/nfp_tile.sv", 421, "    end\n", "    end\n    force_slot[1] = 1'b0;\n")],
    "5": [("rtl/nfp_drain.sv", 178, "gap - 1'b1", "{gap[1], 1'b0} - 1'b1")],
    "96": [("rtl/nfp_cand_fifo.sv", 39, "cand_valid && !cand_end", "1'b0")],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTATIONS:
        sys.exit(f"usage: mutate.py {{{'|'.join(MUTATIONS)}}} RTL_DIR OUT_DIR")
    survivor, source, target = sys.argv[1:]
    target = Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # each line must still read as when the survivor was drawn; lines count in the original
    for path, line, old, new in sorted(MUTATIONS[survivor], key=lambda edit: -edit[1]):
        mutated = target / Path(path).name
        lines = mutated.read_text().splitlines(keepends=True)
        if lines[line - 1].count(old) != 1:
            sys.exit(f"FAIL mutate: {path}:{line} no longer holds '{old.strip()}'")
        lines[line - 1] = lines[line - 1].replace(old, new)
        mutated.write_text("".join(lines))
        print(f"{path}:{line}: '{old.strip()}' -> '{new.strip()}'")

if __name__ == "__main__":
    main()
