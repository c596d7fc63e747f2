#!/usr/bin/env python3
"""Count every SRAM's enabled cycles in RTL runs and hold them to the accesses of the reference model.

Exits 1 when an SRAM is enabled in more cycles than it is accessed, and 2 when the runs cannot be judged.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import memory_accesses as accesses  # noqa: E402

SCENARIOS = ("workload", "half", "idle")
HARNESS = "tb/memory_enables_tb.sv"
KINDS = accesses.KINDS
ENABLES = re.compile(r"^ENABLES \S*\.u_tile_(\d+)\.(\S+)\.u_macro\.u_enable_counter (\d+) (\d+)$")
SUMMARY = re.compile(r"^HARNESS case \S+ frames (\d+) setup (\d+) apb_errors (\d+) samples (\d+) outputs (\d+) "
                     r"problems (\d+) cycles (\d+)$")


class Unjudged(Exception):
    pass


def memory_key(path):
    if path == "u_sequencer.u_microcode_memory":
        return "microcode", None
    match = re.match(r"^lane_slot\[(\d+)\]\.u_lane\.u_(coefficient|state)_memory$", path)
    if not match:
        raise Unjudged(f"unknown SRAM {path}")
    return match.group(2), int(match.group(1))


def expected_accesses(folder):
    try:
        return accesses.case_accesses(folder)
    except accesses.CaseError as error:
        raise Unjudged(str(error))


def build(work, threads):
    with open(os.path.join(ROOT, "designs/audio_array.json")) as handle:
        design = json.load(handle)
    models = sorted(os.path.join("sim", name) for name in os.listdir(os.path.join(ROOT, "sim")) if name.endswith(".sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "memory_enables_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "harness",
               *design["files"], *models, HARNESS]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Unjudged(f"the harness did not build, see {os.path.join(work, 'build.log')}")
    return os.path.join(work, "obj", "harness")


def simulate(binary, work, scenario, folder):
    log_path = os.path.join(work, f"{scenario}.log")
    with open(log_path, "w") as log:
        status = subprocess.run([binary, f"+case={folder}"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status:
        raise Unjudged(f"{scenario}: the harness exited with {status}, see {log_path}")
    enables = {}
    summary = None
    for line in lines:
        match = ENABLES.match(line)
        if match:
            kind, lane = memory_key(match.group(2))
            enables[(int(match.group(1)), kind, lane)] = (int(match.group(3)), int(match.group(4)))
        elif SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        elif line.startswith("HARNESS ERROR"):
            raise Unjudged(f"{scenario}: {line}")
    if summary is None:
        raise Unjudged(f"{scenario}: no summary line in {log_path}")
    return enables, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/targets/memory_enables"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    srams = accesses.srams()
    excess_total = 0
    try:
        binary = build(arguments.work, arguments.threads)
        results = {}
        for scenario in SCENARIOS:
            folder = os.path.join(arguments.cases, scenario)
            expected, outputs, program_words = expected_accesses(folder)
            enables, summary = simulate(binary, arguments.work, scenario, folder)
            frames, _, apb_errors, _, seen_outputs, problems, _ = summary
            if apb_errors or problems:
                raise Unjudged(f"{scenario}: {apb_errors} refused setup writes, {problems} harness problems")
            if seen_outputs != outputs:
                raise Unjudged(f"{scenario}: {seen_outputs} outputs, the model gives {outputs}")
            if sorted(enables, key=str) != sorted(srams, key=str):
                raise Unjudged(f"{scenario}: counts for {len(enables)} SRAMs, not the {len(srams)} of the array")
            results[scenario] = (expected, enables, outputs, program_words)
    except (Unjudged, OSError) as error:
        print(f"ERROR memory enables: {error}")
        return 2

    missing = []
    for scenario, (expected, enables, outputs, program_words) in results.items():
        excess = collections.Counter()
        short = collections.Counter()
        flagged = 0
        print(f"memory enables: {scenario}, {outputs} outputs, {program_words} program words a pass")
        print(f"  {'SRAM':<12} {'enabled':>9} {'accesses':>9} {'excess':>7}")
        for kind in KINDS:
            enabled_sum = sum(sum(enables[key]) for key in srams if key[1] == kind)
            access_sum = sum(expected[key] for key in srams if key[1] == kind)
            print(f"  {kind:<12} {enabled_sum:>9} {access_sum:>9} {enabled_sum - access_sum:>7}")
        for key in srams:
            enabled = sum(enables[key])
            difference = enabled - expected[key]
            if difference > 0:
                excess[key[1]] += difference
                flagged += 1
            elif difference < 0:
                short[key] = -difference
        if short:
            key, count = next(iter(short.items()))
            missing.append(f"{scenario}: {len(short)} SRAMs with fewer enables than accesses "
                           f"(tile {key[0]} {key[1]} lane {key[2]} short by {count})")
        total = sum(excess.values())
        excess_total += total
        print(f"FIGURE memory_excess_enables_{scenario} {total}")
        print(f"FIGURE memory_srams_over_{scenario} {flagged}")
        for kind in KINDS:
            if excess[kind]:
                print(f"  {excess[kind]} excess enables on the {kind} SRAMs")

    for text in missing:
        print(f"ERROR memory enables: {text}")
    if missing:
        return 2
    if excess_total:
        print(f"MISS memory_excess_enables {excess_total} enabled cycles without an access")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
