#!/usr/bin/env python3
"""Standard-cell power of each unit of the tile and the top in each load, from the unit reports of power_units.tcl.

Sums a level's scopes (the eight tiles), gives each unit's share of its full-load figure, and checks each report
against the timing tool's own totals. Exits 2 when a report is missing, cut short, without activity, or when its
units do not add up to the power of the level.
"""

import argparse
import math
import os
import re
import sys

LEVELS = {"tile": [f"u_tile_{tile}" for tile in range(8)], "top": ["dut"]}
COLUMNS = ("cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_pins_mw", "macro_mw")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
# the units must add up to the tool's standard-cell total within this share
TOLERANCE = 0.002


class Unusable(Exception):
    pass


def read_units(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("units "):
        raise Unusable(f"{path}: no units section")
    if len(lines) < 2 or lines[1].split() != ["unit", *COLUMNS]:
        raise Unusable(f"{path}: no units header")
    units = {}
    index = 2
    while index < len(lines) and lines[index] != "end of units":
        words = lines[index].split()
        if len(words) != len(COLUMNS) + 1:
            raise Unusable(f"{path}: unreadable unit row '{lines[index]}'")
        # a clock-pin share that the tool cannot give is '-', and stays unknown in every sum
        try:
            units[words[0]] = [math.nan if word == "-" else float(word) for word in words[1:]]
        except ValueError:
            raise Unusable(f"{path}: unreadable unit row '{lines[index]}'")
        if any(math.isnan(value) for value in units[words[0]][:COLUMNS.index("clock_pins_mw")]):
            raise Unusable(f"{path}: no power figure in the unit row '{lines[index]}'")
        index += 1
    if index == len(lines):
        raise Unusable(f"{path}: the units section is cut short")
    if not units:
        raise Unusable(f"{path}: no units")
    annotated = unannotated = None
    standard = {}
    for line in lines[index:]:
        words = line.split()
        if len(words) == 2 and words[0] == "saif" and words[1].isdigit():
            annotated = int(words[1])
        if len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
            unannotated = int(words[1])
        match = POWER_ROW.match(line)
        if match:
            standard[match.group(1)] = float(match.group(5)) * 1e3
    if annotated is None or unannotated is None:
        raise Unusable(f"{path}: no activity annotation counts")
    if annotated == 0:
        raise Unusable(f"{path}: no pin carries an activity")
    if len(standard) != 3:
        raise Unusable(f"{path}: no power report after the units")
    summed = sum(row[COLUMNS.index("total_mw")] for row in units.values())
    tool = sum(standard.values())
    if abs(summed - tool) > TOLERANCE * max(tool, 1e-9):
        raise Unusable(f"{path}: the units add up to {summed:.4f} mW, the tool reports {tool:.4f} mW")
    return units


def add(total, units):
    for name, row in units.items():
        if name in total:
            total[name] = [a + b for a, b in zip(total[name], row)]
        else:
            total[name] = list(row)


def kind(name):
    # lane_slot0.multiplier -> lane.multiplier
    return re.sub(r"^lane_slot\d+\.", "lane.", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder with a subfolder of unit reports for each load")
    parser.add_argument("--loads", nargs="+", default=["workload", "spread", "half", "idle"],
                        help="loads to compare, the first the full load")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="levels, both by default")
    arguments = parser.parse_args()

    levels = arguments.level or ["tile", "top"]
    full = arguments.loads[0]
    status = 0
    for level in levels:
        results = {}
        try:
            for load in arguments.loads:
                total = {}
                for scope in LEVELS[level]:
                    units = read_units(os.path.join(arguments.work, load, f"{level}.{scope}.units.rpt"))
                    if total and set(units) != set(total):
                        raise Unusable(f"{load}: {level}.{scope} has other units than the scopes before it")
                    add(total, units)
                results[load] = total
        except Unusable as error:
            print(f"ERROR power units: {error}")
            status = 2
            continue
        names = list(results[full])
        for load in arguments.loads[1:]:
            if set(results[load]) != set(names):
                print(f"ERROR power units: {level} has other units in {load} than in {full}")
                status = 2
                break
        else:
            scopes = len(LEVELS[level])
            print(f"units of the {level}, mW summed over {scopes} scope{'s' if scopes > 1 else ''}")
            report(results, names, arguments.loads, full)
            kinds = list(dict.fromkeys(kind(name) for name in names))
            if len(kinds) < len(names):
                grouped = {}
                for load, total in results.items():
                    grouped[load] = {}
                    for name, row in total.items():
                        add(grouped[load], {kind(name): row})
                print(f"units of the {level} by kind, lanes summed")
                report(grouped, kinds, arguments.loads, full)
    return status


def report(results, names, loads, full):
    total_at = COLUMNS.index("total_mw")
    header = f"  {'unit':<26}" + "".join(f" {load:>9}" for load in loads)
    header += "".join(f" {load[:6] + ' %':>9}" for load in loads[1:])
    header += "".join(f" {'int/sw/leak ' + load:>28} {'clk pins':>8}" for load in loads)
    print(header)
    sums = {load: [0.0] * len(COLUMNS) for load in loads}
    for name in names + ["standard cells"]:
        rows = {load: (sums[load] if name == "standard cells" else results[load][name]) for load in loads}
        line = f"  {name:<26}" + "".join(f" {rows[load][total_at]:>9.3f}" for load in loads)
        for load in loads[1:]:
            base = rows[full][total_at]
            line += f" {100.0 * rows[load][total_at] / base:>8.1f}%" if base > 0 else f" {'-':>9}"
        for load in loads:
            row = rows[load]
            split = f"{row[1]:.3f}/{row[2]:.3f}/{row[3]:.3f}"
            pins = "-" if math.isnan(row[5]) else f"{row[5]:.3f}"
            line += f" {split:>28} {pins:>8}"
        print(line)
        if name != "standard cells":
            for load in loads:
                sums[load] = [a + b for a, b in zip(sums[load], rows[load])]
    macros = "  macros (not in the sums)" + "".join(
        f" {sum(row[COLUMNS.index('macro_mw')] for row in results[load].values()):>9.3f}" for load in loads)
    print(macros)


if __name__ == "__main__":
    sys.exit(main())
