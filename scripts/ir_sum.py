#!/usr/bin/env python3

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def rail_drops(path):
    """Drop in percent of each rail, from the ir items of a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if check is None:
        raise ValueError(f"{path}: the run has no ir check")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: cannot read '{item['text']}' of {item['name']}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    power = report["figures"].get("power_mw")
    return drops, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    try:
        tile, tile_power = rail_drops(args.tile)
        top, top_power = rail_drops(args.top)
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR ir sum: {error}")
        return 2

    print(f"ir sum: tile run {args.tile} at {tile_power} mW, top run {args.top} at {top_power} mW")
    missed = False
    for rail in RAILS:
        total = args.scale * (tile[rail] + top[rail])
        print(f"FIGURE ir_sum_{rail.lower()}_pct {total:.3f}")
        print(f"ir sum: {rail} {args.scale} x ({tile[rail]:.3f} tile + {top[rail]:.3f} top) = {total:.3f}%"
              f" (at most {args.limit})")
        missed |= total > args.limit
    print("ir sum: missed" if missed else "ir sum: met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
