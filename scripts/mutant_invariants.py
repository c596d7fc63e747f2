#!/usr/bin/env python3
"""Runs the top-level bench's runs on a build that carries tb/mutant_invariants.sv.

Usage: mutant_invariants.py DESIGN_JSON BENCH WORK
"""

import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# eight pass start and eight pass base monitors, the router's write-back monitor, and a queue
# monitor on both queues of every lane
MONITORS = 17 + 48


# a run passes when its last BENCH line is BENCH PASS, nothing reports an error and every monitor
# has printed its count
def run(name, plusargs, bench, work):
    log = work / f"{name}.log"
    command = [str(bench.resolve()), "+verilator+seed+1", *plusargs.split(), "+period_ns=1.111"]
    with open(log, "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    counts = [line for line in lines if re.match(r"mutant_invariants: \S+ (pass starts|pass cycles|write-backs|pops) \d+$", line)]
    faults = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    passed = code == 0 and verdicts[-1:] == ["BENCH PASS"] and not faults and len(counts) == MONITORS
    starts = sum(int(line.split()[-1]) for line in counts if "pass starts" in line)
    writes = sum(int(line.split()[-1]) for line in counts if "write-backs" in line)
    cycles = sum(int(line.split()[-1]) for line in counts if "pass cycles" in line)
    pops = sum(int(line.split()[-1]) for line in counts if " pops " in line)
    first = faults[0] if faults else (lines[-1] if lines else "no output")
    return name, passed, starts, writes, cycles, pops, first


def main():
    design, bench, work = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    runs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda item: run(*item, bench, work), runs.items()))

    failed = 0
    for name, passed, starts, writes, cycles, pops, first in results:
        if not passed:
            failed += 1
            print(f"mutant-invariants {name}: FAIL, {first}")
    starts = sum(r[2] for r in results)
    writes = sum(r[3] for r in results)
    cycles = sum(r[4] for r in results)
    pops = sum(r[5] for r in results)
    verdict = "PASS" if not failed else "FAIL"
    print(f"tile_109: {verdict} by assertion ({len(results) - failed} of {len(results)} runs: pass base and input "
          f"address of the held slot in {cycles} pass cycles, no pass access where a pass begins)")
    print(f"top_7 invariant: {verdict} ({len(results) - failed} of {len(results)} runs: {writes} write-backs, "
          f"each with a sample in flight)")
    print(f"tile_113 invariant: {verdict} ({len(results) - failed} of {len(results)} runs: {pops} queue pops, "
          f"none of an empty queue)")
    print(f"pass start rule: {verdict} ({len(results) - failed} of {len(results)} runs: {starts} pass starts "
          f"outside reset)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
