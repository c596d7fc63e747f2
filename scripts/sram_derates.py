#!/usr/bin/env python3
"""Corner factors for the SRAM macros, drawn from the kit's own flip-flop data.

The kit's SRAM views exist at the typical corner only. This script reads the
kit's sequential libraries at TT, SS and FF for DFFHQNx1 in the RVT, LVT and
SLVT flavours and prints, point by point over the tables:

  - clock to QN delay (cell_rise, cell_fall), SS/TT and FF/TT;
  - the D setup and hold constraints, as the cell's largest constraint over
    its rise_constraint and fall_constraint tables, SS/TT and FF/TT.

It then prints the derates that the tile's constraints take for the macros
(constraints/audio_tile/derates.sdc): the delay factors with the 5% on-chip
variation on top, rounded outwards, and the check factors as the largest
ratio found. It exits 1 when a library, cell or table is missing, or when the
derates file does not hold the values printed.

Usage: sram_derates.py [LIB_DIR] [DERATES_SDC]
"""

import math
import re
import sys
from pathlib import Path

LIB_DIR = Path(sys.argv[1] if len(sys.argv) > 1 else
               "/opt/orfs/flow/platforms/asap7/lib/NLDM")
DERATES = Path(sys.argv[2] if len(sys.argv) > 2 else
               Path(__file__).resolve().parent.parent / "constraints/audio_tile/derates.sdc")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("TT", "SS", "FF")
OCV = 0.05


def fail(message):
    print(f"sram_derates: FAIL: {message}")
    sys.exit(1)


def block(text, start):
    """The text of the brace block that opens at or after index start."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i]
    fail("unbalanced braces")


def values(table_text):
    match = re.search(r'values\s*\((.*?)\);', table_text, re.S)
    if not match:
        fail("table without values")
    return [float(v) for v in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', match.group(1))]


def timing_groups(pin_text):
    groups = []
    for match in re.finditer(r'\btiming\s*\(\s*\)', pin_text):
        groups.append(block(pin_text, match.end()))
    return groups


def tables(group, names):
    found = {}
    for name in names:
        match = re.search(r'\b' + name + r'\s*\([^)]*\)', group)
        if match:
            found[name] = values(block(group, match.end()))
    return found


def read_cell(flavour, corner):
    path = LIB_DIR / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
    if not path.exists():
        fail(f"{path} missing")
    text = path.read_text()
    cell = f"DFFHQNx1_ASAP7_75t_{FLAVOURS[flavour]}"
    match = re.search(r'cell\s*\(\s*' + re.escape(cell) + r'\s*\)', text)
    if not match:
        fail(f"{cell} not in {path.name}")
    cell_text = block(text, match.end())
    result = {}
    for pin in ("QN", "D"):
        pin_match = re.search(r'\bpin\s*\(\s*' + pin + r'\s*\)', cell_text)
        if not pin_match:
            fail(f"{cell} pin {pin} missing in {path.name}")
        for group in timing_groups(block(cell_text, pin_match.end())):
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            kind = kind.group(1) if kind else ""
            if pin == "QN" and kind == "rising_edge":
                result["delay"] = tables(group, ("cell_rise", "cell_fall"))
            elif pin == "D" and kind in ("setup_rising", "hold_rising"):
                result[kind] = tables(group, ("rise_constraint", "fall_constraint"))
    for key in ("delay", "setup_rising", "hold_rising"):
        if not result.get(key):
            fail(f"{cell} has no {key} tables in {path.name}")
    return result


def main():
    data = {(f, c): read_cell(f, c) for f in FLAVOURS for c in CORNERS}
    delay = {"SS": [], "FF": []}
    check = {("setup_rising", "SS"): [], ("setup_rising", "FF"): [],
             ("hold_rising", "SS"): [], ("hold_rising", "FF"): []}
    print(f"{'flavour':8} {'quantity':16} {'SS/TT':>15} {'FF/TT':>15}")
    for flavour in FLAVOURS:
        typical = data[(flavour, "TT")]
        row = {}
        for corner in ("SS", "FF"):
            ratios = []
            for name, tt_values in typical["delay"].items():
                corner_values = data[(flavour, corner)]["delay"][name]
                if len(corner_values) != len(tt_values):
                    fail(f"{flavour} {name} tables differ in size")
                ratios += [c / t for c, t in zip(corner_values, tt_values)]
            delay[corner] += ratios
            row[corner] = f"{min(ratios):.3f}-{max(ratios):.3f}"
        print(f"{flavour:8} {'clock to QN':16} {row['SS']:>15} {row['FF']:>15}")
        for kind in ("setup_rising", "hold_rising"):
            row = {}
            for corner in ("SS", "FF"):
                # the cell's largest constraint over its rise and fall tables; a ratio of
                # single table points would divide by constraints near zero
                tt_max = max(max(v) for v in typical[kind].values())
                corner_max = max(max(v) for v in data[(flavour, corner)][kind].values())
                if tt_max <= 0:
                    fail(f"{flavour} {kind}: no positive typical constraint")
                check[(kind, corner)].append(corner_max / tt_max)
                row[corner] = f"{corner_max / tt_max:.3f}"
            print(f"{flavour:8} {kind + ' max':16} {row['SS']:>15} {row['FF']:>15}")

    late_delay = math.ceil(max(delay["SS"]) * (1 + OCV) * 100) / 100
    early_delay = math.floor(min(delay["FF"]) * (1 - OCV) * 100) / 100
    setup_check = math.ceil(max(check[("setup_rising", "SS")] + check[("setup_rising", "FF")]) * 100) / 100
    hold_check = math.ceil(max(check[("hold_rising", "SS")] + check[("hold_rising", "FF")]) * 100) / 100
    derived = {"late -cell_delay": late_delay, "early -cell_delay": early_delay,
               "late -cell_check": setup_check, "early -cell_check": hold_check}
    print()
    print(f"SRAM delay, late:  {max(delay['SS']):.3f} x {1 + OCV:.2f} -> {late_delay:.2f}")
    print(f"SRAM delay, early: {min(delay['FF']):.3f} x {1 - OCV:.2f} -> {early_delay:.2f}")
    print(f"SRAM setup check (largest ratio at any corner): {setup_check:.2f}")
    print(f"SRAM hold check (largest ratio at any corner):  {hold_check:.2f}")

    if not DERATES.exists():
        fail(f"{DERATES} missing")
    sdc = DERATES.read_text()
    bad = 0
    for key, value in derived.items():
        edge, kind = key.split()
        pattern = (r'set_timing_derate\s+-' + edge + r'\s+' + re.escape(kind) +
                   r'\s+([0-9.]+)\s+\[get_lib_cells\s+\{[^}]*fakeram')
        match = re.search(pattern, sdc)
        if not match:
            print(f"sram_derates: {DERATES.name} has no {edge} {kind} derate on the SRAMs")
            bad += 1
        elif abs(float(match.group(1)) - value) > 1e-9:
            print(f"sram_derates: {DERATES.name} has {edge} {kind} {match.group(1)}, the kit gives {value:.2f}")
            bad += 1
    if bad:
        fail(f"{bad} SRAM derate(s) in {DERATES.name} differ from the kit's factors")
    print(f"sram_derates: PASS, {DERATES.name} holds the four SRAM derates printed above")


if __name__ == "__main__":
    main()
