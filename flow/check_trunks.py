#!/usr/bin/env python3

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TRUNK_PADS = {"core_clk": "u_pad_core_clk", "link_clk": "u_pad_link_clk"}
TRUNK_LAYERS = ("Metal4", "Metal5")

# wire that a trunk may have on other layers to reach its pins, in um
PIN_ACCESS = 5.0


def lef_rules(path):
    rules = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            rules[layer] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) == 3 and "width" not in rules[layer]:
            rules[layer]["width"] = float(words[1])
        elif layer and words[0] == "WIDTH" and len(words) >= 3 and words[1] == "0.00":
            rules[layer]["spacing"] = float(words[2])
        elif layer and words[0] == "SPACING" and len(words) == 3 and "spacing" not in rules[layer]:
            rules[layer]["spacing"] = float(words[1])
    return rules


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ndrs = {}
    if "\nNONDEFAULTRULES" in text:
        section = text[text.index("\nNONDEFAULTRULES"):text.index("END NONDEFAULTRULES")]
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            ndrs[name] = {}
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", block):
                ndrs[name][layer] = (int(width) / units, int(spacing) / units if spacing else None)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        nets[block.split()[0]] = block
    return units, ndrs, nets


# wire length of a net by layer, apart from the tapered ends at its pins
def wire_length(block, units):
    lengths = {}
    taper = {}
    routing = block[block.index("+ ROUTED"):] if "+ ROUTED" in block else ""
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routing)[1:]:
        words = segment.split()
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
        total = 0.0
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        target = taper if "TAPER" in words[1:2] else lengths
        target[layer] = target.get(layer, 0.0) + total / units
    return lengths, taper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    rules = lef_rules(os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    try:
        units, ndrs, nets = read_def(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit("trunks: can't read %s: %s" % (args.def_path, error))

    failures = []
    for port, pad in TRUNK_PADS.items():
        names = [name for name, block in nets.items() if "( %s p2c )" % pad in block]
        if len(names) != 1:
            failures.append("%s: no single net on the pad's output" % port)
            continue
        name = names[0]
        block = nets[name]
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        if not match or match.group(1) not in ndrs:
            failures.append("%s: net %s has no non-default rule" % (port, name))
            continue
        ndr = ndrs[match.group(1)]
        for layer in TRUNK_LAYERS:
            width, spacing = ndr.get(layer, (0.0, None))
            least_width = rules[layer]["width"]
            least_spacing = rules[layer]["spacing"]
            if width < 2 * least_width - 1e-6 or spacing is None or spacing < 2 * least_spacing - 1e-6:
                failures.append("%s: rule %s gives %s width %s and spacing %s, under twice %.2f and %.2f"
                                % (port, match.group(1), layer, width, spacing, least_width, least_spacing))
        lengths, taper = wire_length(block, units)
        off = {layer: length for layer, length in lengths.items() if layer not in TRUNK_LAYERS}
        on = sum(length for layer, length in lengths.items() if layer in TRUNK_LAYERS)
        print("trunk %-9s net %-10s rule %s, %.1f um on %s, %s" % (
            port, name, match.group(1), on, " and ".join(TRUNK_LAYERS),
            ", ".join("%.1f um tapered on %s" % (length, layer) for layer, length in sorted(taper.items())) or "no taper"))
        if on == 0.0:
            failures.append("%s: net %s has no wire on %s" % (port, name, " or ".join(TRUNK_LAYERS)))
        if sum(off.values()) + sum(taper.values()) > PIN_ACCESS:
            failures.append("%s: net %s has %.1f um off %s" % (
                port, name, sum(off.values()) + sum(taper.values()), " and ".join(TRUNK_LAYERS)))
    if failures:
        sys.exit("trunks: " + "; ".join(failures))
    print("trunks: every trunk on its rule")


if __name__ == "__main__":
    main()
