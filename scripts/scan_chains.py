#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan_in port to its scan_out port.

Writes one line per chain: the chain, its length in flip-flops and 1 where the output is the
complement of the input. A block instance (the tile at the top) counts with the lengths and
inversions of its own chains, given with --block.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_module(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"ERROR scan chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])

    ports = {}
    instances = []
    for statement in body.split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            if tokens[0] != "wire":
                found = RANGE.search(statement)
                width = (int(found.group(1)), int(found.group(2))) if found else None
                for token in tokens[1:]:
                    if token not in (",", "[", "]", ":") and not token.isdigit():
                        ports[net_name(token)] = (tokens[0], width)
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(net_name(token))
                position += 1
            pins[pin] = nets
            position += 1
        instances.append((master, name, pins))
    return ports, instances


def read_block(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="chains of a block module, as this script writes them")
    parser.add_argument("--block-ports", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist that declares the block's ports, for the bit order of its buses")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        blocks[module] = read_block(path)
    block_ranges = {}
    for entry in arguments.block_ports:
        module, path = entry.split("=", 1)
        block_ranges[module] = read_module(path, module)[0]

    ports, instances = read_module(arguments.netlist, arguments.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"ERROR scan chains: {arguments.top} has no scan ports")
    msb, lsb = ports["scan_in"][1] or (0, 0)
    chain_count = msb - lsb + 1

    # loads of each net, by pin, with bus pins of blocks taken apart
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if master in blocks and len(nets) > 1:
                high, low = block_ranges[master][pin][1]
                for offset, net in enumerate(nets):
                    loads[net].append((index, f"{pin}[{high - offset}]"))
            elif master in blocks and pin in block_ranges.get(master, {}) and block_ranges[master][pin][1]:
                loads[nets[0]].append((index, f"{pin}[{block_ranges[master][pin][1][1]}]"))
            elif nets:
                loads[nets[0]].append((index, pin))

    def block_output(index, pin):
        master, _, pins = instances[index]
        nets = pins[pin.split("[")[0]]
        high, low = block_ranges[master][pin.split("[")[0]][1]
        bit = int(pin.split("[")[1].rstrip("]"))
        return nets[high - bit]

    # the next scan element after a net, through buffers and inverters
    def next_element(net, chain):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{chain}]":
                found.append(("port", None, inverted))
            for index, pin in loads[current]:
                master, name, pins = instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, int(pin[8:-1])), inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], inverted ^ 1))
        return found

    on_chain = {}
    results = []
    status = 0
    for chain in range(lsb, msb + 1):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        flops = 0
        blocks_passed = []
        while True:
            found = next_element(net, chain)
            if len(found) != 1:
                where = ", ".join(f"{kind} {instances[item][1] if kind == 'flop' else item}" for kind, item, _ in found)
                print(f"ERROR scan chain {chain}: {len(found)} scan loads on net {net} after {length} flip-flops"
                      + (f" ({where})" if where else ""))
                status = 1
                break
            kind, item, polarity = found[0]
            inverted ^= polarity
            if kind == "port":
                break
            if kind == "flop":
                if item in on_chain:
                    print(f"ERROR scan chain {chain}: {instances[item][1]} is already on chain {on_chain[item]}")
                    status = 1
                    break
                on_chain[item] = chain
                length += 1
                flops += 1
                inverted ^= 1
                net = instances[item][2]["QN"][0]
            else:
                index, block_chain = item
                master, name, _ = instances[index]
                if block_chain not in blocks[master]:
                    print(f"ERROR scan chain {chain}: no chain {block_chain} known for {master}")
                    status = 1
                    break
                block_length, block_inverted = blocks[master][block_chain]
                length += block_length
                inverted ^= block_inverted
                blocks_passed.append(f"{name}.{block_chain}")
                net = block_output(index, f"scan_out[{block_chain}]")
        results.append((chain, length, inverted))
        through = f" through {' '.join(blocks_passed)}" if blocks_passed else ""
        print(f"scan chain {chain}: {length} flip-flops ({flops} here{through}), "
              f"{'inverting' if inverted else 'not inverting'}")

    missing = [instances[index][1] for index, (master, _, _) in enumerate(instances)
               if SCAN_FLOP.match(master) and index not in on_chain]
    if missing:
        print(f"ERROR scan chains: {len(missing)} scan flip-flops on no chain, such as {missing[0]}")
        status = 1
    if len(results) != chain_count:
        status = 1

    with open(arguments.out, "w") as handle:
        for chain, length, inverted in results:
            handle.write(f"{chain} {length} {inverted}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
