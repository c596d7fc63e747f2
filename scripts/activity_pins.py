#!/usr/bin/env python3
"""Turn the net activity of a gate-level run into pin activity of the netlist's cells.

The simulator writes each net of a flat netlist once, in the scope of the module, while the timing
tool looks an activity up as a pin of a cell instance. This writes one SAIF in which every cell
instance of the named scopes carries the activity of the nets on its pins.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+)?\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
BIT = re.compile(r"^[A-Za-z_]\w*\[\d+\]$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scopes):
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    nets = {scope: {} for scope in scopes}
    header = {}
    path_stack = []
    kinds = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                path_stack.append(plain(tokens[index + 2]))
                kinds.append("instance")
                index += 3
                continue
            if keyword in ("TIMESCALE", "DURATION") and not path_stack:
                header[keyword] = " ".join(tokens[index + 2:tokens.index(")", index)])
            if kinds and kinds[-1] == "net":
                # (NAME (T0 a) (T1 b) (TX c) (TC d) ...)
                name = plain(keyword)
                values = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    values[tokens[cursor + 1]] = tokens[cursor + 2]
                    cursor += 4
                if tokens[cursor] != ")":
                    raise Unreadable(f"{path}: unexpected text after the net {name}")
                scope = wanted.get(tuple(path_stack))
                if scope is not None:
                    nets[scope][name] = values
                index = cursor + 1
                continue
            kinds.append("net" if keyword == "NET" else "other")
            index += 2
            continue
        if token == ")":
            if not kinds:
                raise Unreadable(f"{path}: unbalanced parentheses")
            if kinds.pop() == "instance":
                path_stack.pop()
        index += 1
    if kinds:
        raise Unreadable(f"{path}: ends inside a group")
    if "DURATION" not in header:
        raise Unreadable(f"{path}: no DURATION")
    for scope, found in nets.items():
        if not found:
            raise Unreadable(f"{path}: no nets in scope {scope}")
    return header, nets


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(body) if net and not re.match(r"^\d+'", net)]
        # a bus pin's bits, listed from the highest
        for pin, members in BUS.findall(body):
            bits = [plain(member) for member in re.findall(r"\\\S+\s|[^\s,]+", members)]
            pins += [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)
                     if not re.match(r"^\d+'", net)]
        cells.append((plain(name), pins))
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="activity of the run")
    parser.add_argument("--out", required=True, help="SAIF to write")
    parser.add_argument("--scope", action="append", nargs=2, metavar=("SCOPE", "NETLIST"), required=True,
                        help="SAIF scope (with / between instances) and the flat netlist of the module there")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of cell pins with an activity")
    arguments = parser.parse_args()

    try:
        header, nets = read_saif(arguments.saif, [scope for scope, _ in arguments.scope])
        netlists = {}
        for _, netlist in arguments.scope:
            if netlist not in netlists:
                netlists[netlist] = read_netlist(netlist)
    except Unreadable as error:
        print(f"ERROR activity: {error}")
        return 2

    status = 0
    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n(DURATION {header['DURATION']})\n")
        for scope, netlist in arguments.scope:
            levels = scope.split("/")
            for level in levels:
                out.write(f"(INSTANCE {escaped(level)}\n")
            found = nets[scope]

            # the scope's own nets, for its ports
            out.write("(NET\n")
            for name, values in found.items():
                durations = " ".join(f"({key} {value})" for key, value in values.items())
                written = name if BIT.match(name) else escaped(name)
                out.write(f"({written} {durations})\n")
            out.write(")\n")

            pins = 0
            annotated = 0
            for name, connections in netlists[netlist]:
                lines = []
                for pin, net in connections:
                    pins += 1
                    values = found.get(net)
                    if values is None:
                        continue
                    annotated += 1
                    durations = " ".join(f"({key} {value})" for key, value in values.items())
                    lines.append(f"({pin} {durations})")
                if lines:
                    out.write(f"(INSTANCE {escaped(name)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
            out.write(")\n" * len(levels))
            share = 100.0 * annotated / pins if pins else 0.0
            print(f"activity: {scope}, {annotated} of {pins} cell pins from {len(found)} nets ({share:.1f}%)")
            if share < arguments.coverage:
                print(f"ERROR activity: {scope} has activity on {share:.1f}% of its cell pins, "
                      f"less than {arguments.coverage:g}%")
                status = 2
        out.write(")\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
