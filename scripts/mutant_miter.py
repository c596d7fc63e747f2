#!/usr/bin/env python3
"""Proves a mutated copy of the RTL equal to the frozen RTL from reset, with Yosys and SBY."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MACRO_PIN = re.compile(r"^(?P<macro>.+\.u_macro)\.(?P<pin>ce_in|we_in|addr_in|wd_in|rd_out)$")
FLOP_PIN = re.compile(r"^(?P<flop>.+)\.(?P<pin>[qdc])$")


def read_design(args, root, name, work):
    files = [str(root / f) for f in args.files] + [str(Path(f).resolve()) for f in args.models]
    script = [
        f"read_slang --top {args.top} " + " ".join(files),
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
        "memory",
        "expose -evert t:fakeram*",
        "delete -port w:*.u_macro.clk",
        "opt_clean",
        # a gate on a gated clock is seen once the gate ahead of it is an enable
        "formalff -declockgate", "opt_clean",
        "formalff -declockgate", "opt_clean",
        "formalff -declockgate", "opt_clean",
        "dffunmap",
        "expose -evert-dff t:$dff",
        "opt_clean",
        f"rename {args.top} {name}",
        f"write_rtlil {name}.il",
        f"write_json {name}.json",
    ]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    if subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], cwd=work,
                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"{name}: Yosys failed, see {work / (name + '.log')}")
    module = json.loads((work / f"{name}.json").read_text())["modules"][name]
    # latches of nested clock gates stay: the harness ties the clock low, which opens them
    cells = {cell["type"] for cell in module["cells"].values()
             if not (cell["type"] == "$dlatch" and args.gate_model in cell["attributes"].get("src", ""))}
    left = sorted(c for c in cells if re.search(r"dff|dlatch|\$ff|\$sr|\$mem|fakeram|ICG", c))
    if left:
        sys.exit(f"{name}: state left in the logic after the flip-flops were taken out: {' '.join(left)}")

    # every flip-flop must run on the clock input once the gates are enables
    ports = module["ports"]
    clock = ports[args.clock]["bits"]
    for port, info in ports.items():
        match = FLOP_PIN.match(port)
        if match and match["pin"] == "c" and any(bit != clock[0] for bit in info["bits"]):
            sys.exit(f"{name}: {match['flop']} runs on a clock other than {args.clock}")
    return {port: (info["direction"], len(info["bits"])) for port, info in ports.items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def harness(args, ports):
    held = dict(item.split("=") for item in args.hold)
    flops = sorted({FLOP_PIN.match(p)["flop"] for p in ports if FLOP_PIN.match(p)})
    flop_ports = {f"{flop}.{pin}" for flop in flops for pin in "qdc"}
    inputs = [p for p, (d, _) in ports.items()
              if d == "input" and p not in held and p not in flop_ports and p != args.clock]
    outputs = [p for p, (d, _) in ports.items() if d == "output" and p not in flop_ports]

    lines = ["module mutant_miter ("]
    lines.append(",\n".join([f"  input [{ports[p][1] - 1}:0] {escaped('in_' + p)}" for p in inputs]
                            + [f"  input [{ports[f + '.q'][1] - 1}:0] {escaped('power_up.' + f)}" for f in flops]))
    lines.append(");")
    for side in ("golden", "mutant"):
        for port in outputs:
            lines.append(f"  wire [{ports[port][1] - 1}:0] {escaped(side + '_' + port)};")
        for flop in flops:
            width = ports[flop + ".q"][1] - 1
            lines.append(f"  wire [{width}:0] {escaped(side + '_' + flop + '.d')};")
            lines.append(f"  reg [{width}:0] {escaped(side + '_state.' + flop)} = 0;")

    for side in ("golden", "mutant"):
        connections = [f"    .{escaped(args.clock)}(1'b0)"]
        for port, (direction, width) in ports.items():
            if port == args.clock:
                continue
            match = FLOP_PIN.match(port)
            if port in flop_ports:
                if match["pin"] == "q":
                    connections.append(f"    .{escaped(port)}({escaped(side + '_state.' + match['flop'])})")
                elif match["pin"] == "d":
                    connections.append(f"    .{escaped(port)}({escaped(side + '_' + port)})")
                continue
            if direction == "input":
                source = f"{width}'d{held[port]}" if port in held else escaped("in_" + port)
            else:
                source = escaped(side + "_" + port)
            connections.append(f"    .{escaped(port)}({source})")
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")

    # cycle 0 loads one free power-up state into both designs, so that every register starts at a
    # constant and the pairs stay visible to the prover; the reset is held until cycle reset_cycles
    reset = escaped("in_" + args.reset)
    lines += [
        "  reg [7:0] cycle = 8'd0;",
        f"  always @($global_clock) if (cycle != 8'd{args.reset_cycles}) cycle <= cycle + 8'd1;",
        f"  always @* if (cycle != 8'd{args.reset_cycles}) assume ({reset} == 1'b1);",
    ] + [
        f"  always @* if (cycle != 8'd{args.reset_cycles}) assume ({escaped('in_' + name)} == {value});"
        for name, value in (item.split("=") for item in args.during_reset)
    ] + [
        "  always @($global_clock) begin",
    ]
    for flop in flops:
        for side in ("golden", "mutant"):
            lines.append(f"    {escaped(side + '_state.' + flop)} <= cycle == 8'd0 ? {escaped('power_up.' + flop)} "
                         f": {escaped(side + '_' + flop + '.d')};")
    lines.append("  end")

    # invariants of the frozen design that another check asserts, over its state as {name}
    for invariant in args.assume:
        text = re.sub(r"\{([^}]+)\}", lambda m: escaped("golden_state." + m[1]), invariant)
        lines.append(f"  always @* if (cycle != 8'd0) assume ({text});")

    # a macro's pins count only where they act, and its read data is one free input for both
    checks = []
    macros = {}
    for port in outputs:
        match = MACRO_PIN.match(port)
        if match:
            macros.setdefault(match["macro"], set()).add(match["pin"])
        else:
            checks.append(f"{escaped('golden_' + port)} == {escaped('mutant_' + port)}")
    for macro in sorted(macros):
        pin = {name: (escaped(f"golden_{macro}.{name}"), escaped(f"mutant_{macro}.{name}"))
               for name in ("ce_in", "we_in", "addr_in", "wd_in")}
        checks.append(f"{pin['ce_in'][0]} == {pin['ce_in'][1]}")
        checks.append(f"(!{pin['ce_in'][0]} || ({pin['we_in'][0]} == {pin['we_in'][1]} "
                      f"&& {pin['addr_in'][0]} == {pin['addr_in'][1]}))")
        checks.append(f"(!({pin['ce_in'][0]} && {pin['we_in'][0]}) || {pin['wd_in'][0]} == {pin['wd_in'][1]})")
    lines.append("  wire agree = " + "\n    && ".join(checks) + ";")
    lines += [f"  always @* if (cycle == 8'd{args.reset_cycles}) assert (agree);", "endmodule"]
    return "\n".join(lines) + "\n", len(outputs) - sum(len(p) for p in macros.values()), len(macros), len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="root of the frozen files")
    parser.add_argument("--mutant", required=True, help="root of the mutated copy")
    parser.add_argument("--files", nargs="+", required=True, help="sources, relative to each root")
    parser.add_argument("--models", nargs="*", default=[], help="cell models read into both designs")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gate-model", default="ICGx1_ASAP7_75t_R.sv", help="file of the clock gate's model")
    parser.add_argument("--reset", default="reset")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=VALUE")
    parser.add_argument("--during-reset", nargs="*", default=[], help="inputs held while the reset is")
    parser.add_argument("--assume", nargs="*", default=[], help="invariants over the frozen design's state")
    parser.add_argument("--engine", default="abc &get; &scorr; &put; pdr")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    golden = read_design(args, Path(args.golden).resolve(), "golden", work)
    mutant = read_design(args, Path(args.mutant).resolve(), "mutant", work)
    if golden != mutant:
        sys.exit("the two designs have other ports or flip-flops")
    text, outputs, macros, flops = harness(args, golden)
    (work / "mutant_miter.v").write_text(text)
    (work / "miter.sby").write_text("\n".join([
        "[options]", "mode prove", f"timeout {args.timeout}", "",
        "[engines]", args.engine, "",
        "[script]", "read_rtlil golden.il", "read_rtlil mutant.il", "read_verilog -formal mutant_miter.v",
        "prep -top mutant_miter", "flatten", "opt -keepdc", "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr", "",
        "[files]", str(work / "golden.il"), str(work / "mutant.il"), str(work / "mutant_miter.v"), ""]))
    with open(work / "sby.log", "w") as log:
        code = subprocess.run(["sby", "-f", "miter.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    status_file = work / "miter" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    step = re.findall(r"failed assertion .* step (\d+)", (work / "sby.log").read_text())
    where = f", differs {step[0]} cycles after power-up" if step else ""
    print(f"{args.top}: {status} ({outputs} outputs, {macros} macros, {flops} flip-flop words, "
          f"{args.engine}{where})")
    sys.exit(0 if code == 0 and status == "PASS" else 1)


if __name__ == "__main__":
    main()
