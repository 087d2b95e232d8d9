#!/usr/bin/env python3
"""Prove one mutant survivor equal to the original RTL with the model checker, in bounded time."""

import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: prove.py SURVIVOR WORK SECONDS")
    survivor, work, limit = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    label = f"mutant-proof survivor {survivor}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # mutated copy and miter
    with open(work / "prepare.log", "w") as log:
        for step in (["mutate.py", survivor, str(ROOT / "rtl"), str(work / "rtl_mutant")],
                     ["miter.py", survivor, str(ROOT / "rtl"), str(work / "rtl_mutant"), str(work / "model")]):
            result = subprocess.run([sys.executable, str(HERE / step[0])] + step[1:], stdout=log,
                                    stderr=subprocess.STDOUT)
            if result.returncode != 0:
                print(f"FAIL {label}: {step[0]} failed, see {work / 'prepare.log'}")
                return 1
    model = work / "model"
    for name in ("proof.sby", "boxes.v"):
        shutil.copy(HERE / name, model / name)

    # property-directed reachability on the miter
    start = time.monotonic()
    with open(work / "sby.log", "w") as log:
        try:
            result = subprocess.run(["sby", "-f", "proof.sby", "pdr"], cwd=model, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit, start_new_session=True)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    text = (work / "sby.log").read_text()

    if status is None:
        print(f"FAIL {label}: no answer within {limit} s (model checker, abc pdr)")
        return 1
    if status == 0 and re.search(r"DONE \(PASS, rc=0\)", text):
        print(f"PASS {label}: equivalent (SymbiYosys, abc pdr, {seconds:.0f} s)")
        return 0
    if "DONE (FAIL" in text:
        trace = model / "proof_pdr" / "engine_0" / "trace.vcd"
        steps = len(re.findall(r"^#\d+", trace.read_text(), re.M)) if trace.exists() else 0
        print(f"FAIL {label}: not equivalent, counterexample trace of {steps} steps in {trace} "
              f"(SymbiYosys, abc pdr, {seconds:.0f} s)")
        return 1
    print(f"FAIL {label}: the model checker ended with status {status} and no verdict, see {work / 'sby.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
