#!/usr/bin/env python3
"""Hold the placed audio tile and its layout settings to the floorplan and scan targets.

Exits 1 when a target is missed and 2 when an input cannot be read.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/audio_tile/results/asap7/audio_tile/base")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
ROUTING_LAYERS = ("M1", "M6")
METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
PIN_LAYERS = {"M3", "M5"}
CLOCK_OFFSET_UM = 5.0

COEFFICIENT = re.compile(r"^lane_slot\[(\d+)\]\.u_lane\.u_coefficient_memory\.u_macro$")
STATE = re.compile(r"^lane_slot\[(\d+)\]\.u_lane\.u_state_memory\.u_macro$")
MICROCODE = "u_sequencer.u_microcode_memory.u_macro"


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_area(path, sizes):
    area = 0.0
    unknown = set()
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", read_text(path), re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master in sizes:
            width, height = sizes[master]
            area += width * height
        else:
            unknown.add(master)
    return area, unknown


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)\s*;\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    parts = sections(text)

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = plain(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "top": int(placed.group(3)) + int(layer.group(5)) if placed and layer else None,
        }

    nets = {}
    for statement in statements(parts.get("NETS", "")):
        name = plain(statement.split()[1])
        nets[name] = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]

    regions = {}
    for statement in statements(parts.get("REGIONS", "")):
        name = plain(statement.split()[1])
        boxes = [tuple(int(v) for v in box) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        kind = re.search(r"\+ TYPE (\w+)", statement)
        regions[name] = {"boxes": boxes, "type": kind.group(1) if kind else None}

    groups = {}
    for statement in statements(parts.get("GROUPS", "")):
        head, _, tail = statement.partition("+")
        words = head.split()
        region = re.search(r"REGION (\S+)", tail)
        groups[plain(words[1])] = {"region": plain(region.group(1)) if region else None,
                                   "members": [plain(word) for word in words[2:]]}

    blockages = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        layer = re.search(r"- LAYER (\w+)", statement)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append({"layer": layer.group(1) if layer else None, "box": tuple(int(v) for v in box)})

    return {
        "units": units, "die": die, "rows": rows, "components": components, "pins": pins,
        "nets": nets, "regions": regions, "groups": groups, "blockages": blockages,
    }


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(layout):
    xs = [x for x, _ in layout["rows"]]
    ys = [y for _, y in layout["rows"]]
    die = layout["die"]
    margin_x = min(xs) - die[0]
    margin_y = min(ys) - die[1]
    return die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y


def check_settings(report, settings):
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization setting {utilization:g}% (target {UTILIZATION:g}%)")
    aspect = 1.0 / float(settings.get("CORE_ASPECT_RATIO", "nan"))
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"aspect setting {aspect:.2f}:1 (target {ASPECT}:1)")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    within = (layers[0] in METALS and layers[1] == ROUTING_LAYERS[1]
              and METALS.index(layers[0]) >= METALS.index(ROUTING_LAYERS[0]))
    report.check(within, f"routing layers {layers[0]}-{layers[1]} (target within {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[1]}, up to {ROUTING_LAYERS[1]})")
    channel = settings.get("SRAM_PIN_CHANNEL")
    report.check(channel is not None, f"pin channel width set ({channel} um)")
    return float(channel) if channel else None


def check_outline(report, layout, synthesized_area):
    units = layout["units"]
    left, bottom, right, top = core_box(layout)
    width, height = (right - left) / units, (top - bottom) / units
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}:1")
    utilization = 100.0 * synthesized_area / (width * height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.1f}% ({synthesized_area:.0f} um2 of synthesized cells and SRAMs)")
    print(f"FIGURE tile_core_width_um {width:.3f}")
    print(f"FIGURE tile_core_height_um {height:.3f}")
    print(f"FIGURE tile_aspect_ratio {width / height:.3f}")
    print(f"FIGURE tile_start_utilization_pct {utilization:.1f}")


def check_srams(report, layout, sizes, channel):
    units = layout["units"]
    left, bottom, right, top = core_box(layout)
    components = layout["components"]
    coefficient = {int(COEFFICIENT.match(n).group(1)): n for n in components if COEFFICIENT.match(n)}
    state = {int(STATE.match(n).group(1)): n for n in components if STATE.match(n)}
    lanes = len(coefficient)
    report.check(lanes > 0 and sorted(coefficient) == list(range(lanes)) == sorted(state) and MICROCODE in components,
                 f"{lanes} lanes of coefficient and state SRAMs and the microcode SRAM")
    if not lanes or MICROCODE not in components:
        return {}

    expected = []
    for lane in range(lanes):
        if lane == lanes // 2:
            expected.append(MICROCODE)
        expected += [coefficient[lane], state[lane]]
    srams = [name for name, c in components.items() if c["master"] in ("fakeram_256x64", "fakeram7_256x32")]
    placed = sorted(srams, key=lambda name: components[name]["x"] if components[name]["x"] is not None else -1)
    report.check(placed == expected, "SRAM row in lane order with the microcode SRAM in the middle")

    for name in srams:
        c = components[name]
        report.check(c["status"] in ("FIXED", "COVER") and c["y"] == bottom,
                     f"{name} fixed on the south core edge ({c['status']}, y {c['y'] / units if c['y'] is not None else None} um)")
        orient = "FN" if name in coefficient.values() else "N"
        report.check(c["orient"] == orient, f"{name} orientation {c['orient']} (pins facing its channel: {orient})")

    def span(name):
        c = components[name]
        return c["x"], c["x"] + round(sizes[c["master"]][0] * units)

    channels = {}
    for lane in range(lanes):
        gap = (span(coefficient[lane])[1], span(state[lane])[0])
        channels[f"lane{lane}"] = gap
    previous = expected[expected.index(MICROCODE) - 1]
    channels["microcode"] = (span(previous)[1], span(MICROCODE)[0])
    for owner, (x1, x2) in channels.items():
        width = (x2 - x1) / units
        report.check(channel is not None and abs(width - channel) < 0.06,
                     f"pin channel {owner} {width:.3f} um wide (setting {channel} um)")
    return channels


def check_keepouts(report, layout, channels):
    units = layout["units"]
    regions, groups = layout["regions"], layout["groups"]
    for owner, (x1, x2) in channels.items():
        slack = round(0.06 * units)
        covering = [name for name, region in regions.items()
                    if region["type"] == "FENCE"
                    and any(box[0] <= x1 + slack and box[2] >= x2 - slack for box in region["boxes"])]
        members = sum(len(group["members"]) for group in groups.values() if group["region"] in covering)
        report.check(bool(covering) and members > 0,
                     f"pin channel {owner} fenced for its collars ({', '.join(covering) or 'no fence'}, {members} cells)")
        placed = 0
        outside = []
        for name in (m for group in groups.values() if group["region"] in covering for m in group["members"]):
            c = layout["components"].get(name)
            if c and c["x"] is not None:
                placed += 1
                if not (x1 - slack <= c["x"] < x2 + slack):
                    outside.append(name)
        report.check(not outside, f"collar cells of {owner} inside their channel ({placed - len(outside)} of {placed})")

    srams = [c for c in layout["components"].values() if c["master"].startswith("fakeram")]
    top = max(c["y"] for c in srams) + round(42.0 * units) if srams else None
    band = [b for b in layout["blockages"] if b["layer"] == "M6" and top is not None and b["box"][3] >= top
            and b["box"][0] <= layout["die"][0] and b["box"][2] >= layout["die"][2]]
    report.check(bool(band), "M6 signal blockage over the whole SRAM row")


def check_pins(report, layout, channels):
    units = layout["units"]
    die = layout["die"]
    pins = layout["pins"]
    report.check(bool(pins), f"{len(pins)} ports")
    off_edge = [name for name, pin in pins.items() if pin["top"] != die[3]]
    report.check(not off_edge, f"every port on the north edge ({len(off_edge)} elsewhere: {off_edge[:5]})")
    layers = {name: pin["layer"] for name, pin in pins.items() if pin["layer"] not in PIN_LAYERS}
    report.check(not layers, f"every port on M3 or M5 ({len(layers)} not: {list(layers.items())[:5]})")
    if "clk" in pins and pins["clk"]["x"] is not None:
        offset = abs(pins["clk"]["x"] - (die[0] + die[2]) / 2) / units
        report.check(offset <= CLOCK_OFFSET_UM, f"clock pin {offset:.2f} um from the middle")
    else:
        report.check(False, "clock pin placed")

    components = layout["components"]
    lanes = len([owner for owner in channels if owner.startswith("lane")])
    for lane in range(lanes):
        coefficient = components.get(f"lane_slot[{lane}].u_lane.u_coefficient_memory.u_macro")
        state = components.get(f"lane_slot[{lane}].u_lane.u_state_memory.u_macro")
        if not coefficient or not state:
            continue
        x1 = die[0] if lane == 0 else coefficient["x"]
        x2 = die[2] if lane == lanes - 1 else state["x"] + round(8.36 * units)
        own = [f"sample_in_done[{lane}]", f"pass_lane_enable[{lane}]"]
        if lane == 0:
            own += [n for n in pins if n.startswith(("shift_east_in", "shift_west_out"))] + ["shift_west_end"]
        if lane == lanes - 1:
            own += [n for n in pins if n.startswith(("shift_west_in", "shift_east_out"))] + ["shift_east_end"]
        astray = [n for n in own if n not in pins or pins[n]["x"] is None or not (x1 <= pins[n]["x"] <= x2)]
        report.check(not astray, f"lane {lane}: {len(own)} own ports above the lane ({astray[:5]})")


def check_scan(report, layout):
    components, nets, pins = layout["components"], layout["nets"], layout["pins"]
    flops = {name for name, c in components.items() if re.match(r"^(DFF|SDF|DHL|DLL)", c["master"])}
    scan = {name for name in flops if components[name]["master"].startswith("SDFH")}
    report.check(flops and flops == scan, f"{len(scan)} flip-flops, all SDFH ({len(flops - scan)} not)")

    driven = {}
    loads = {}
    port_net = {}
    for net, terms in nets.items():
        terms = [term for term in terms if term[0] != "*"]
        for instance, pin in terms:
            if instance == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Y"):
                driven[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def reached(net):
        # SI pins and ports that a net reaches with its own polarity, through the buffers and
        # inverter pairs that repair may add
        flops, ports, queue, seen = [], [], [(net, 0)], {(net, 0)}
        while queue:
            current, inverted = queue.pop()
            if not inverted:
                ports += [port for port, port_net_name in port_net.items() if port_net_name == current]
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and instance in scan and not inverted:
                    flops.append(instance)
                elif re.match(r"^(BUF|HB|INV|CKINV)", master) and instance in driven:
                    step = (driven[instance], inverted ^ ("INV" in master))
                    if step not in seen:
                        seen.add(step)
                        queue.append(step)
        return flops, ports

    covered = set()
    for chain in range(2):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in pins or end not in pins:
            report.check(False, f"chain {chain} has ports {start} and {end}")
            continue
        net = port_net.get(start)
        order = []
        closed = False
        while net is not None:
            flops, ports = reached(net)
            if end in ports:
                closed = bool(order)
                break
            if len(flops) != 1 or flops[0] in order:
                break
            order.append(flops[0])
            net = driven.get(flops[0])
        report.check(closed, f"chain {chain}: {start} to {end} through {len(order)} flip-flops")
        report.check(not order or "first_stage" not in order[-1],
                     f"chain {chain} does not end on a synchronizer's first stage")
        report.check(not (covered & set(order)), f"chain {chain} shares no flip-flop with another chain")
        covered |= set(order)
    report.check(covered == scan, f"chains cover {len(covered)} of {len(scan)} flip-flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default=os.path.join(RESULTS, "3_place.odb.def"), help="placed tile")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "1_2_yosys.v"), help="synthesized netlist")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/audio_tile/config.mk"), help="layout settings")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        lefs = [os.path.join(PLATFORM, "lef", name) for name in
                ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
        sizes = read_sizes(lefs)
        synthesized_area, unknown = netlist_area(arguments.netlist, sizes)
        if unknown:
            raise Unreadable(f"{arguments.netlist}: cells without a LEF size: {sorted(unknown)[:5]}")
        layout = read_def(arguments.layout)
    except (Unreadable, AttributeError, ValueError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        print("floorplan: 0 passed, 1 failed")
        return 2

    channel = check_settings(report, settings)
    check_outline(report, layout, synthesized_area)
    channels = check_srams(report, layout, sizes, channel)
    check_keepouts(report, layout, channels)
    check_pins(report, layout, channels)
    check_scan(report, layout)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
