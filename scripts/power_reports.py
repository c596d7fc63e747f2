#!/usr/bin/env python3
"""Power reports of the array in each load: standard cells by level and unit, SRAMs, and the static IR drop.

Reads the unit reports that target-power leaves for each load, the kit's SRAM views and the sign-off reports of
both levels. Exits 2 when an input is missing, cut short, unreadable or without activity, or when units or macros
do not add up to the timing tool's totals, and 1 when the summed full-load drop exceeds its limit.
"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

from ir_sum import RAILS, rail_drops
from power_summary import read_report
from power_units import COLUMNS, TOLERANCE, Unusable, add, kind, read_units

LOADS = ("workload", "half", "spread", "idle")
FULL = "workload"
HALVES = ("half", "spread")
TILES = [f"u_tile_{tile}" for tile in range(8)]
# every tile holds a 256x64 coefficient and a 256x32 state SRAM per lane, and one 256x64 microcode SRAM
SRAMS_PER_TILE = {"fakeram_256x64": 4, "fakeram7_256x32": 3}
MACRO_COLUMNS = ("count", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
MACRO_ROW = re.compile(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
TOTAL = COLUMNS.index("total_mw")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")


def read_macros(path):
    """Macro power by master, checked against the tool's macro total, and the units the layout lacks."""
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("macros ")]
    if len(starts) != 1:
        raise Unusable(f"{path}: no macros section")
    index = starts[0] + 1
    if index >= len(lines) or lines[index].split() != ["master", *MACRO_COLUMNS]:
        raise Unusable(f"{path}: no macros header")
    macros = {}
    index += 1
    while index < len(lines) and lines[index] != "end of macros":
        words = lines[index].split()
        try:
            if len(words) != len(MACRO_COLUMNS) + 1:
                raise ValueError
            macros[words[0]] = [int(words[1])] + [float(word) for word in words[2:]]
        except ValueError:
            raise Unusable(f"{path}: unreadable macro row '{lines[index]}'")
        index += 1
    if index == len(lines):
        raise Unusable(f"{path}: the macros section is cut short")
    absent = []
    tool = None
    for line in lines[index:]:
        if line.startswith("absent units "):
            absent = line.split()[2:]
        match = MACRO_ROW.match(line)
        if match:
            tool = float(match.group(4)) * 1e3
    if tool is None:
        raise Unusable(f"{path}: no macro row in the power report")
    summed = sum(row[-1] for row in macros.values())
    if abs(summed - tool) > TOLERANCE * max(tool, 1e-9):
        raise Unusable(f"{path}: the macros add up to {summed:.4f} mW, the tool reports {tool:.4f} mW")
    return macros, absent


def read_level(folder, level, scopes):
    """Units and macros of each scope of a level, with the level's standard-cell total checked."""
    units = {}
    macros = {}
    absent = set()
    for scope in scopes:
        path = os.path.join(folder, f"{level}.{scope}.units.rpt")
        found = read_units(path)
        if units and set(found) != set(units[scopes[0]]):
            raise Unusable(f"{path}: other units than {level}.{scopes[0]}")
        units[scope] = found
        macros[scope], lacking = read_macros(path)
        absent.update(lacking)

        # the unit run must have seen the activity that target-power's own report used
        standard = read_report(os.path.join(folder, f"{level}.{scope}.rpt"))[0]
        summed = sum(row[TOTAL] for row in found.values())
        if abs(summed - standard) > TOLERANCE * max(standard, 1e-9):
            raise Unusable(f"{path}: {summed:.4f} mW in units, {standard:.4f} mW in {level}.{scope}.rpt")
        dynamic = sum(row[COLUMNS.index("internal_mw")] + row[COLUMNS.index("switching_mw")] for row in found.values())
        if dynamic <= 0:
            raise Unusable(f"{path}: no internal or switching power, so no activity reached the cells")
    return units, macros, absent


def read_sram_view(path):
    """Clock energy per edge, leakage and voltage of a Liberty view of an SRAM."""
    text = "\n".join(read_lines(path))
    block = re.search(r"^\s*pin\(clk\)\s*\{(.*?)^\s*(pin|bus)\(", text, re.S | re.M)
    clock = block and re.search(r"rise_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([0-9.]+)", block.group(1), re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    units = re.search(r"^\s*leakage_power_unit\s*:\s*\"1uW\"", text, re.M)
    if not (clock and leakage and voltage and units):
        raise Unusable(f"{path}: no clock energy, leakage or voltage in the view")
    gated = "when" in block.group(1)
    return float(clock.group(1)), gated, float(leakage.group(1)), float(voltage.group(1))


def check_signed(report, layout):
    """The sign-off run must have judged the layout that the power runs read."""
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
        with open(layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Unusable(f"{error.filename}: {error.strerror}")
    except (ValueError, KeyError):
        raise Unusable(f"{report}: no list of inputs")
    signed = [name for name, value in inputs.items() if name.endswith(".def") and value == digest]
    if not signed:
        raise Unusable(f"{report}: the sign-off run judged another layout than {layout}")


def read_assumed(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        assumed = limits["power"]["macro_mw"]
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Unusable(f"{path}: no power.macro_mw table ({error})")
    missing = [master for master in SRAMS_PER_TILE if master not in assumed]
    if missing:
        raise Unusable(f"{path}: no assumed power of {', '.join(missing)}")
    return {master: float(assumed[master]) for master in SRAMS_PER_TILE}


def collect(work, load):
    folder = os.path.join(work, load)
    if not os.path.exists(os.path.join(work, f"{load}.done")):
        raise Unusable(f"{load}: target-power did not finish this load ({work}/{load}.done is missing)")
    tiles, tile_macros, _ = read_level(folder, "tile", TILES)
    top, top_macros, absent = read_level(folder, "top", ["dut"])
    top = top["dut"]

    srams = {}
    tile_srams = [sum(row[-1] for row in tile_macros[scope].values()) for scope in TILES]
    for scope in TILES:
        counts = {master: int(row[0]) for master, row in tile_macros[scope].items()}
        if counts != SRAMS_PER_TILE:
            raise Unusable(f"{load}: {scope} has the macros {counts}, a tile holds {SRAMS_PER_TILE}")
        add(srams, tile_macros[scope])
    stray = [master for master in top_macros["dut"] if master.startswith("fakeram")]
    if stray:
        raise Unusable(f"{load}: SRAMs {', '.join(stray)} at the top, where none are placed")

    units = {}
    for scope in TILES:
        add(units, tiles[scope])
    tile_totals = [sum(row[TOTAL] for row in tiles[scope].values()) for scope in TILES]
    return {
        "tile_units": units,
        "tile_kinds": by_kind(units),
        "top_units": top,
        "tiles": tile_totals,
        "top": sum(row[TOTAL] for row in top.values()),
        "srams": srams,
        "tile_srams": tile_srams,
        "absent": sorted(absent),
    }


def by_kind(units):
    kinds = {}
    for name, row in units.items():
        add(kinds, {kind(name): row})
    return kinds


def unit_table(title, units, lines, total="standard cells"):
    lines.append(title)
    lines.append(f"  {'unit':<26} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    sums = [0.0] * len(COLUMNS)
    for name, row in units.items():
        lines.append(f"  {name:<26} {row[0]:>6.0f} {row[1]:>9.3f} {row[2]:>9.3f} {row[3]:>9.3f} {row[4]:>9.3f}")
        sums = [a + b for a, b in zip(sums, row)]
    lines.append(f"  {total:<26} {sums[0]:>6.0f} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>9.3f} {sums[4]:>9.3f}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="target-power's folder of runs and reports")
    parser.add_argument("--sources", required=True, help="the layouts and parasitics that the figures rest on")
    parser.add_argument("--tile-signoff", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top-signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--tile-layout", required=True, help="the tile layout that the power runs read")
    parser.add_argument("--top-layout", required=True, help="the top layout that the power runs read")
    parser.add_argument("--assumed", required=True, help="limits of the tile's sign-off, with its SRAM power")
    parser.add_argument("--sram-view", action="append", required=True, help="Liberty view of an SRAM macro")
    parser.add_argument("--scale", type=float, required=True, help="margin on the summed static drop")
    parser.add_argument("--limit", type=float, required=True, help="summed static drop allowed per rail, in %%")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sources = read_lines(arguments.sources)
        if not sources:
            raise Unusable(f"{arguments.sources}: empty")
        results = {load: collect(arguments.power, load) for load in LOADS}
        assumed = read_assumed(arguments.assumed)
        views = {}
        for path in arguments.sram_view:
            master = os.path.basename(path).removesuffix(".lib")
            views[master] = read_sram_view(path)
        missing = [master for master in SRAMS_PER_TILE if master not in views]
        if missing:
            raise Unusable(f"no Liberty view of {', '.join(missing)}")
        drops = {}
        for level, path in (("tile", arguments.tile_signoff), ("top", arguments.top_signoff)):
            check_signed(path, getattr(arguments, f"{level}_layout"))
            try:
                drops[level] = rail_drops(path)[0]
            except (OSError, KeyError, ValueError) as error:
                raise Unusable(f"{path}: {error}")
    except Unusable as error:
        print(f"ERROR power reports: {error}")
        return 2

    absent = sorted({unit for result in results.values() for unit in result["absent"]})
    for load, result in results.items():
        names = set(result["tile_units"]), set(result["top_units"])
        if names != (set(results[FULL]["tile_units"]), set(results[FULL]["top_units"])):
            print(f"ERROR power reports: {load} has other units than {FULL}")
            return 2

    # The sign-off runs drew a fixed power from each SRAM. A level's current scales with its standard
    # cells plus that power, for the busiest tile, and the top's grid carries eight such tiles.
    tile_sram = sum(SRAMS_PER_TILE[master] * assumed[master] for master in SRAMS_PER_TILE)
    for result in results.values():
        result["array"] = sum(result["tiles"]) + result["top"]
        result["tile_current"] = max(result["tiles"]) + tile_sram
        result["top_current"] = result["top"] + len(TILES) * result["tile_current"]
        result["sram"] = sum(row[-1] for row in result["srams"].values())
    full = results[FULL]
    for load, result in results.items():
        result["share"] = 100.0 * result["array"] / full["array"]
        result["tile_ratio"] = result["tile_current"] / full["tile_current"]
        result["top_ratio"] = result["top_current"] / full["top_current"]
        result["ir"] = {rail: arguments.scale * (drops["tile"][rail] * result["tile_ratio"]
                                                 + drops["top"][rail] * result["top_ratio"]) for rail in RAILS}

    os.makedirs(arguments.out, exist_ok=True)
    header = [f"sources: {line}" for line in sources]
    notes = sram_notes(views) + ir_notes(assumed, tile_sram, arguments.scale, arguments.limit)
    for load, result in results.items():
        lines = [f"power of the array in the load {load}, frame 1 of the gate-level run, typical corner", *header, ""]
        unit_table(f"standard cells of the tiles by unit, mW summed over {len(TILES)} tiles and the lanes",
                   result["tile_kinds"], lines)
        lanes = {}
        for name, row in result["tile_units"].items():
            match = re.match(r"(lane_slot\d+)\.", name)
            if match:
                add(lanes, {match.group(1): row})
        unit_table(f"standard cells of the tiles by lane slot, mW summed over {len(TILES)} tiles", lanes, lines,
                   "all lanes")
        unit_table("standard cells of the top by unit, mW", result["top_units"], lines)
        lines.append("tiles, standard cells in mW: " + " ".join(f"{value:.3f}" for value in result["tiles"]))
        lines.append("")
        lines.append(f"SRAMs of the {len(TILES)} tiles in mW, estimated from a typical view alone (the top holds none)")
        lines.append(f"  {'macro':<18} {'count':>5} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
        for master, row in sorted(result["srams"].items()):
            lines.append(f"  {master:<18} {row[0]:>5.0f} {row[1]:>9.3f} {row[2]:>9.3f} {row[3]:>9.3f} {row[4]:>9.3f}")
        lines.append(f"  {'all SRAMs':<18} {sum(row[0] for row in result['srams'].values()):>5.0f} "
                     f"{'':>9} {'':>9} {'':>9} {result['sram']:>9.3f}")
        lines.append("")
        lines.append("static IR drop of both levels added, % of the supply"
                     + (" (sign-off figures summed)" if load == FULL else " (estimate scaled from the sign-off runs)"))
        lines.append(f"  {'level':<6} {'current mW':>10} {'of full':>8} "
                     + " ".join(f"{rail + ' full':>9} {rail + ' here':>9}" for rail in RAILS))
        for level in ("tile", "top"):
            ratio = result[f"{level}_ratio"]
            lines.append(f"  {level:<6} {result[level + '_current']:>10.3f} {100 * ratio:>7.1f}% "
                         + " ".join(f"{drops[level][rail]:>9.3f} {drops[level][rail] * ratio:>9.3f}" for rail in RAILS))
        lines.append(f"  {'sum x' + format(arguments.scale, 'g'):<26} "
                     + " ".join(f"{'':>9} {result['ir'][rail]:>9.3f}" for rail in RAILS)
                     + f"   at most {arguments.limit:g} at full load")
        lines.append("")
        lines.extend(notes)
        if absent:
            lines.append(f"The layout has no instance of the units {', '.join(absent)}, which it predates.")
        write(os.path.join(arguments.out, f"{load}.txt"), lines)

    lines = ["power of the array by load, frame 1 of the gate-level runs, typical corner", *header, ""]
    lines.append(f"  {'load':<10} {'tiles mW':>9} {'top mW':>7} {'array mW':>9} {'of full':>8} {'SRAM mW*':>9} "
                 f"{'IR VDD %':>9} {'IR VSS %':>9}")
    for load, result in results.items():
        mark = "sign-off" if load == FULL else "estimate"
        lines.append(f"  {load:<10} {sum(result['tiles']):>9.3f} {result['top']:>7.3f} {result['array']:>9.3f} "
                     f"{result['share']:>7.1f}% {result['sram']:>9.3f} {result['ir']['VDD']:>9.3f} "
                     f"{result['ir']['VSS']:>9.3f}  {mark}")
    lines.append("  * SRAM figures are estimates from the kit's typical view alone.")
    lines.append(f"  IR drop of both levels added at {arguments.scale:g}x, at most {arguments.limit:g}% per rail at "
                 "full load. The full-load line is the sign-off figure summed, and the others scale it by current.")

    # the same scaling with the SRAM power measured here in place of the assumed one
    busiest = max(range(len(TILES)), key=lambda index: full["tiles"][index])
    measured_tile = full["tiles"][busiest] + full["tile_srams"][busiest]
    measured = {rail: arguments.scale * (drops["tile"][rail] * measured_tile / full["tile_current"]
                                         + drops["top"][rail] * (full["top"] + len(TILES) * measured_tile)
                                         / full["top_current"]) for rail in RAILS}
    lines.append(f"  The busiest tile's SRAMs take {full['tile_srams'][busiest]:.3f} mW at full load here, against "
                 f"{tile_sram:g} mW in the sign-off runs. Scaled with the measured figure, the full-load drop would "
                 f"be {measured['VDD']:.3f}% on VDD and {measured['VSS']:.3f}% on VSS (estimate).")
    lines.append("")
    lines.append("Every 128-channel pattern that occupies all 11 slots runs the same 11 passes in every tile and the "
                 "same 128 lane-passes, so every other channel (spread) is the worst class of half load and stands "
                 "for it below.")
    lines.append("")
    lines.append("spread minus half by unit, mW (tile units summed over the lanes and the eight tiles)")
    lines.append(f"  {'unit':<30} {'half':>9} {'spread':>9} {'difference':>10}")
    rows = {f"tile {name}": [results[load]["tile_kinds"][name][TOTAL] for load in HALVES]
            for name in results[FULL]["tile_kinds"]}
    rows.update({f"top {name}": [results[load]["top_units"][name][TOTAL] for load in HALVES]
                 for name in results[FULL]["top_units"]})
    for name, (half, spread) in sorted(rows.items(), key=lambda item: item[1][0] - item[1][1]):
        lines.append(f"  {name:<30} {half:>9.3f} {spread:>9.3f} {spread - half:>10.3f}")
    half, spread = (results[load]["array"] for load in HALVES)
    lines.append(f"  {'standard cells':<30} {half:>9.3f} {spread:>9.3f} {spread - half:>10.3f}")
    half, spread = (results[load]["sram"] for load in HALVES)
    lines.append(f"  {'SRAMs (estimate)':<30} {half:>9.3f} {spread:>9.3f} {spread - half:>10.3f}")
    lines.append("")
    lines.extend(notes)
    if absent:
        lines.append(f"The layout has no instance of the units {', '.join(absent)}, which it predates.")
    lines.append("")

    worst = max(HALVES, key=lambda load: results[load]["array"])
    figures = []
    for load, result in results.items():
        figures.append(f"FIGURE power_report_tiles_mw_{load} {sum(result['tiles']):.3f}")
        figures.append(f"FIGURE power_report_top_mw_{load} {result['top']:.3f}")
        figures.append(f"FIGURE power_report_array_mw_{load} {result['array']:.3f}")
        figures.append(f"FIGURE power_report_full_pct_{load} {result['share']:.1f}")
        figures.append(f"FIGURE power_report_sram_mw_estimate_{load} {result['sram']:.3f}")
        suffix = "" if load == FULL else "_estimate"
        for rail in RAILS:
            figures.append(f"FIGURE power_report_ir_{rail.lower()}_pct{suffix}_{load} {result['ir'][rail]:.3f}")
    for rail in RAILS:
        figures.append(f"FIGURE power_report_ir_{rail.lower()}_pct_estimate_measured_sram_{FULL} {measured[rail]:.3f}")
    figures.append(f"FIGURE power_report_worst_half_pct {results[worst]['share']:.1f}")
    lines.append(f"worst 128-channel pattern: {worst}")
    lines.extend(figures)

    status = 0
    for rail in RAILS:
        if full["ir"][rail] > arguments.limit:
            lines.append(f"MISS power_report_ir_{rail.lower()}_pct_{FULL} {full['ir'][rail]:.3f} above {arguments.limit:g}")
            status = 1
    write(os.path.join(arguments.out, "summary.txt"), lines)
    print("\n".join(lines))
    return status


def sram_notes(views):
    notes = ["Each SRAM figure is the timing tool's power of the macro instance from the kit's Liberty view, with "
             "the activity of the macro's pins from the same gate-level run. The views come at one corner only:"]
    for master, (energy, gated, leakage, voltage) in sorted(views.items()):
        condition = "under a condition" if gated else "whatever the enables"
        notes.append(f"  {master}: {energy:g} pJ a clock edge {condition}, {leakage:g} uW leakage, {voltage:g} V")
    if not any(gated for _, gated, _, _ in views.values()):
        notes.append("The figure therefore follows how often the collars clock each macro, not its reads and writes.")
    notes.append("")
    return notes


def ir_notes(assumed, tile_sram, scale, limit):
    fixed = " and ".join(f"{value:g} mW a {master}" for master, value in assumed.items())
    return [
        "The sign-off runs measure static IR at full load alone, with a fixed SRAM power of "
        f"{fixed} ({tile_sram:g} mW a tile). Each level's full-load drop is scaled here by its current against "
        "full load: the busiest tile's standard cells plus that SRAM power for the tile, and the top's standard "
        f"cells plus eight such tiles for the top. The two levels are then added and taken {scale:g} times, "
        f"against {limit:g}% per rail at full load.",
        "",
    ]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
