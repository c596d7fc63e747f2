"""The bump points of the sign-off configuration must be those that the flow wrote for the layout."""
import argparse
import re
import sys


def sources(path):
    text = open(path).read()
    points = {}
    for net in ("VDD", "VSS"):
        start = re.search(r"^sources\.%s = \[" % net, text, re.M)
        if not start:
            sys.exit(f"ERROR bumps: no sources.{net} in {path}")
        depth = 1
        end = start.end()
        while depth and end < len(text):
            depth += {"[": 1, "]": -1}.get(text[end], 0)
            end += 1
        if depth:
            sys.exit(f"ERROR bumps: sources.{net} in {path} does not end")
        found = re.findall(r'\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]', text[start.end():end])
        if not found:
            sys.exit(f"ERROR bumps: sources.{net} in {path} holds no point")
        points[net] = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in found}
    return points


parser = argparse.ArgumentParser()
parser.add_argument("configuration")
parser.add_argument("layout_sources")
args = parser.parse_args()

signoff = sources(args.configuration)
layout = sources(args.layout_sources)
status = 0
for net in ("VDD", "VSS"):
    missing = sorted(layout[net] - signoff[net])
    extra = sorted(signoff[net] - layout[net])
    print(f"bumps: {net} {len(layout[net])} points in the layout, {len(signoff[net])} in the configuration")
    if missing or extra:
        status = 1
        print(f"MISS bumps: {net} differs, {len(missing)} points of the layout missing, {len(extra)} others"
              f" (first missing {missing[:1]}, first other {extra[:1]})")
print("VERDICT " + ("met" if status == 0 else "missed"))
sys.exit(status)
