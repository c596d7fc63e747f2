#!/usr/bin/env python3
"""Standard-cell power of each level and of the array in each load, from the power reports of the gate-level runs.

Exits 1 when idle or either half load takes more than its share of full load, and 2 when a run or report cannot
be used or gave another number of outputs than its load has.
"""

import argparse
import os
import re
import sys

SCENARIOS = ("workload", "half", "idle", "spread")
TILES = 8
LIMITS = {"idle": 15.0, "half": 60.0, "spread": 60.0}
# sample outputs of frame 1's passes: all 256 channels, 128 of them in the two half-load patterns, none idle
OUTPUTS = {"workload": 256, "half": 128, "idle": 0, "spread": 128}
# The last pass of a frame drains after the frame's end, so a few of its outputs may leave after the window;
# more than one pass's outputs would mean the window misses work.
LATE_OUTPUTS = 24
ANNOTATED = 95.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
FRAME_SYNC = re.compile(r"^FRAME_SYNC (\d+) ps$")
OUTPUT = re.compile(r"^OUTPUT cycle \d+ frame (\d+) .* last ([01])$")


class Unusable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")


def read_report(path):
    lines = read_lines(path)
    groups = {}
    annotated = None
    unannotated = None
    for line in lines:
        match = ROW.match(line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
        words = line.split()
        if len(words) == 2 and words[0] == "saif" and words[1].isdigit():
            annotated = int(words[1])
        if len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
            unannotated = int(words[1])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unusable(f"{path}: no {', '.join(missing)} row in the power report")
    if annotated is None or unannotated is None:
        raise Unusable(f"{path}: no activity annotation counts")
    share = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0
    if share < ANNOTATED:
        raise Unusable(f"{path}: activity on {share:.1f}% of the pins, less than {ANNOTATED:g}%")
    # standard cells are every group but macros and pads, in mW
    standard = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    return standard, groups, share


def check_runs(work, scenario):
    bench = read_lines(os.path.join(work, f"{scenario}.bench.log"))
    activity = read_lines(os.path.join(work, f"{scenario}.activity.log"))
    if not bench or bench[-1] != "BENCH PASS":
        raise Unusable(f"{scenario}: the gate-level run of the bench did not pass")
    pulses = [int(FRAME_SYNC.match(line).group(1)) for line in bench if FRAME_SYNC.match(line)]
    if len(pulses) < 3:
        raise Unusable(f"{scenario}: {len(pulses)} frame_sync pulses in the bench run, the window needs three")
    window = [int(FRAME_SYNC.match(line).group(1)) for line in activity if FRAME_SYNC.match(line)]
    if window != pulses[:3]:
        raise Unusable(f"{scenario}: the activity run's pulses {window} differ from the bench run's {pulses[:3]}")
    errors = [line for line in activity if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        raise Unusable(f"{scenario}: the activity run reports {errors[0]}")
    # the activity run ends with the window, so it is compared over the window alone
    outputs = frame_one_outputs(scenario, bench)
    inside = [line for line in outputs if int(OUTPUT.match(line).group(1)) == 1]
    seen = [line for line in activity if OUTPUT.match(line) and int(OUTPUT.match(line).group(1)) == 1]
    if seen != inside:
        raise Unusable(f"{scenario}: the activity run gave {len(seen)} outputs in the window, the bench run {len(inside)}")
    late = len(outputs) - len(inside)
    if late > LATE_OUTPUTS:
        raise Unusable(f"{scenario}: {late} outputs of frame 1 came after the window, more than {LATE_OUTPUTS}")
    return (pulses[2] - pulses[1]) / 1000.0, len(outputs), late


def frame_one_outputs(scenario, lines):
    # the outputs from the first one after frame 0 through the first with tlast
    outputs = []
    for line in lines:
        match = OUTPUT.match(line)
        if not match or int(match.group(1)) < 1:
            continue
        outputs.append(line)
        if match.group(2) == "1":
            return outputs
    if outputs:
        raise Unusable(f"{scenario}: no output with tlast after {len(outputs)} outputs of frame 1")
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the runs and reports")
    parser.add_argument("--sources", required=True, help="the layouts and parasitics that the figures rest on")
    arguments = parser.parse_args()

    results = {}
    try:
        sources = read_lines(arguments.sources)
        for scenario in SCENARIOS:
            window_ns, outputs, late = check_runs(arguments.work, scenario)
            if outputs != OUTPUTS[scenario]:
                raise Unusable(f"{scenario}: {outputs} outputs in frame 1, where the load has {OUTPUTS[scenario]}")
            folder = os.path.join(arguments.work, scenario)
            tiles = [read_report(os.path.join(folder, f"tile.u_tile_{tile}.rpt")) for tile in range(TILES)]
            top = read_report(os.path.join(folder, "top.dut.rpt"))
            results[scenario] = {
                "window_ns": window_ns, "outputs": outputs, "late": late,
                "tiles": [tile[0] for tile in tiles], "top": top[0],
                "annotated": min([top[2]] + [tile[2] for tile in tiles]),
            }
    except Unusable as error:
        print(f"ERROR power: {error}")
        return 2

    for line in sources:
        print(f"power: {line}")
    print(f"  {'load':<10} {'outputs':>7} {'late':>5} {'window ns':>10} {'tiles mW':>9} {'top mW':>7} {'array mW':>9} "
          f"{'of full':>8}")
    full = sum(results["workload"]["tiles"]) + results["workload"]["top"]
    full_tile = sum(results["workload"]["tiles"]) / TILES
    full_top = results["workload"]["top"]
    shares = {}
    for scenario in SCENARIOS:
        result = results[scenario]
        array = sum(result["tiles"]) + result["top"]
        shares[scenario] = 100.0 * array / full
        print(f"  {scenario:<10} {result['outputs']:>7} {result['late']:>5} {result['window_ns']:>10.1f} {sum(result['tiles']):>9.3f} "
              f"{result['top']:>7.3f} {array:>9.3f} {shares[scenario]:>7.1f}%")
    for scenario in SCENARIOS:
        result = results[scenario]
        tile = sum(result["tiles"]) / TILES
        print(f"FIGURE power_array_mw_{scenario} {sum(result['tiles']) + result['top']:.3f}")
        print(f"FIGURE power_tile_mw_{scenario} {tile:.3f}")
        print(f"FIGURE power_top_mw_{scenario} {result['top']:.3f}")
        if scenario != "workload":
            print(f"FIGURE power_{scenario}_pct {shares[scenario]:.1f}")
            print(f"FIGURE power_tile_{scenario}_pct {100.0 * tile / full_tile:.1f}")
            print(f"FIGURE power_top_{scenario}_pct {100.0 * result['top'] / full_top:.1f}")

    status = 0
    for scenario, limit in LIMITS.items():
        if shares[scenario] > limit:
            print(f"MISS power_{scenario}_pct {shares[scenario]:.1f} above {limit:g}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
