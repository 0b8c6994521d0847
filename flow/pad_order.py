#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PAD_ORDER  # noqa: E402

# bonding order: counter-clockwise from the south-west corner
SIDES = ["south", "east", "north", "west"]
SUPPLY_DOMAINS = {"VDD": "core VDD", "VSS": "core VSS", "IOVDD": "I/O IOVDD", "IOVSS": "I/O IOVSS"}
SIGNAL_DOMAIN = "I/O IOVDD, IOVSS"
BOND_LAYER = "TopMetal2"
CORE_MARGIN = 20.0


def platform_lef(name):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", name)


# masters of a LEF with their class, size and pin rectangles by layer
def read_lef(path):
    masters = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                macro["pins"][pin].append((layer, tuple(float(v) for v in words[1:5])))
    return masters


# the bonded pin of a pad cell is the one whose top-metal shape lies on the cell's outer edge (y = 0)
def bond_pin(master):
    for pin, shapes in master["pins"].items():
        for layer, (x0, y0, x1, y1) in shapes:
            if layer == BOND_LAYER and y0 == 0.0 and x1 - x0 > 10.0:
                return pin, (x0, y0, x1, y1)
    return None


# a point of a master in die coordinates, for a DEF orientation and placement
def place_point(orientation, size, origin, point):
    width, height = size
    x, y = point
    moved = {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orientation]
    return origin[0] + moved[0], origin[1] + moved[1]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components[name] = (master, (int(x) / units, int(y) / units), orientation)

    # core from the rows, with a margin that still leaves the pads outside
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)]
    core = (min(x for x, y, length in rows) - CORE_MARGIN,
            min(y for x, y, length in rows) - CORE_MARGIN,
            max(x + length for x, y, length in rows) + CORE_MARGIN,
            max(y for x, y, length in rows) + CORE_MARGIN)

    # ports and supplies on the pins of each component, explicit or by wildcard
    explicit = {}
    wildcard = {}
    for section_name in ("SPECIALNETS", "NETS"):
        start = text.find("\n%s " % section_name)
        if start < 0:
            continue
        section = text[start:text.index("END %s" % section_name, start)]
        for block in section.split("\n    - ")[1:]:
            net = block.split()[0]
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
                if owner == "*":
                    wildcard[pin] = net
                elif owner == "PIN":
                    explicit.setdefault(("PIN", pin), net)
                else:
                    explicit[(owner, pin)] = net
    ports = {net for (owner, pin), net in explicit.items() if owner == "PIN"}
    return die, core, components, explicit, wildcard, ports


def side_of(box, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/eco/porthole.def")
    parser.add_argument("--lef", default=None)
    parser.add_argument("--bond-lef", default=None)
    parser.add_argument("--out", default="doc/pad_order.rst")
    parser.add_argument("--run", help="name of the run that made the database")
    args = parser.parse_args()
    lef_path = args.lef or platform_lef("sg13g2_io.lef")
    bond_lef_path = args.bond_lef or platform_lef("bondpad_70x70.lef")

    masters = read_lef(lef_path)
    bond_masters = read_lef(bond_lef_path)
    die, core, components, explicit, wildcard, ports = read_def(args.def_path)
    errors = []

    # the ring: everything outside the core rows
    pads = []
    bond_cells = []
    for name, (master, origin, orientation) in sorted(components.items()):
        if core[0] <= origin[0] < core[2] and core[1] <= origin[1] < core[3]:
            continue
        if master in bond_masters:
            bond_cells.append((name, master, origin, orientation))
            continue
        if master not in masters:
            errors.append("unknown master %s of %s in the pad ring" % (master, name))
            continue
        if not masters[master]["class"].startswith("PAD") or "SPACER" in masters[master]["class"]:
            continue
        bond = bond_pin(masters[master])
        if bond is None:
            errors.append("%s (%s) has no bond pin on its outer edge" % (name, master))
            continue
        pin, rect = bond
        net = explicit.get((name, pin)) or wildcard.get(pin)
        if net is None:
            errors.append("%s (%s): pin %s is on no net" % (name, master, pin))
            continue
        size = masters[master]["size"]
        corners = [place_point(orientation, size, origin, point)
                   for point in ((0.0, 0.0), size)]
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
        bond_size = rect[2] - rect[0]
        centre = place_point(orientation, size, origin, ((rect[0] + rect[2]) / 2, -bond_size / 2))
        if net in SUPPLY_DOMAINS:
            domain = SUPPLY_DOMAINS[net]
        elif net in ports:
            domain = SIGNAL_DOMAIN
        else:
            errors.append("%s (%s): bond pin %s is on %s, neither a port nor a supply"
                          % (name, master, pin, net))
            continue
        pads.append({"side": side_of(box, die), "name": net, "instance": name, "master": master,
                     "centre": centre, "size": bond_size, "domain": domain})

    # bonding order and the floorplan's order
    ordered = []
    for side in SIDES:
        along = [pad for pad in pads if pad["side"] == side]
        axis = 0 if side in ("south", "north") else 1
        along.sort(key=lambda pad: pad["centre"][axis], reverse=side in ("north", "west"))
        planned = list(PAD_ORDER[side])
        if side in ("north", "west"):
            planned.reverse()
        found = [pad["name"] for pad in along]
        if found != planned:
            missing = [name for name in planned if name not in found]
            extra = [name for name in found if name not in planned]
            errors.append("%s side differs from the floorplan's pad order%s%s"
                          % (side, "; missing " + ", ".join(missing) if missing else "",
                             "; not planned " + ", ".join(extra) if extra else ""))
        ordered += along
    unbonded = sorted(ports - {pad["name"] for pad in pads})
    if unbonded:
        errors.append("ports without a pad: %s" % ", ".join(unbonded))
    for pad in ordered:
        x, y = pad["centre"]
        half = pad["size"] / 2
        if x - half < die[0] or y - half < die[1] or x + half > die[2] or y + half > die[3]:
            errors.append("bond pad of %s lies outside the die" % pad["instance"])

    # bond pad cells, where the database holds them, must sit on the sites
    if bond_cells:
        sites = {(round(pad["centre"][0], 3), round(pad["centre"][1], 3)) for pad in ordered}
        for name, master, origin, orientation in bond_cells:
            size = bond_masters[master]["size"]
            centre = place_point(orientation, size, origin, (size[0] / 2, size[1] / 2))
            if (round(centre[0], 3), round(centre[1], 3)) not in sites:
                errors.append("bond pad cell %s is off every bond pad site" % name)
        if len(bond_cells) != len(ordered):
            errors.append("%d bond pad cells for %d pads" % (len(bond_cells), len(ordered)))

    expected = sum(len(order) for order in PAD_ORDER.values())
    if len(ordered) != expected:
        errors.append("%d pads found, %d planned" % (len(ordered), expected))
    if errors:
        for error in errors:
            print("pad_order: %s" % error, file=sys.stderr)
        sys.exit(1)

    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()[:16]
    width = die[2] - die[0]
    lines = []

    def out(line):
        lines.extend(textwrap.wrap(line, 96, subsequent_indent="   " if line.startswith("..") else "")
                     if len(line) > 96 and not line.startswith(" ") else [line])

    out(".. generated by flow/pad_order.py from %s%s (sha256 %s) and the pad cells' LEF, %s"
        % (args.def_path, ", run " + args.run if args.run else "", digest,
           os.path.basename(lef_path)))
    out("")
    out("Pad order")
    out("=========")
    out("")
    out("The die is %s x %s um and carries %d pads. They are numbered in bonding order from the "
        "south-west corner, counter-clockwise seen from above: west to east along the south "
        "side, south to north along the east side, east to west along the north side and north "
        "to south along the west side. Coordinates are in microns, with the die's lower left "
        "corner at the origin." % (format(width, ",.0f"), format(width, ",.0f"), len(ordered)))
    out("")
    out("Each pad cell brings its bonded terminal out on its outer edge, as a pin %.0f um wide on "
        "Metal2 to TopMetal2 (``pad`` on a signal cell, and ``vdd``, ``vss``, ``iovdd`` or "
        "``iovss`` on a supply cell). The bond pad is the %.0f x %.0f um square that this pin "
        "faces, outside the cell, in the space between the pad ring and the seal ring. Its centre "
        "is taken from the pin's rectangle in the pad cell's LEF, moved by the cell's placement "
        "and orientation in the layout. %s"
        % (ordered[0]["size"], ordered[0]["size"], ordered[0]["size"],
           "Every site holds a bond pad cell (%s)." % ", ".join(sorted({b[1] for b in bond_cells}))
           if bond_cells else
           "The layout holds no bond pad cells, so the centres given are those of the bond pad sites."))
    out("")
    out("Signal pads are supplied from the I/O ring (IOVDD and IOVSS), which only the IOVDD and "
        "IOVSS pads feed. The VDD and VSS pads feed the core grid.")
    out("")
    out(".. list-table:: Pads per side")
    out("   :header-rows: 1")
    out("")
    out("   * - side")
    out("     - numbers")
    out("     - signal pads")
    out("     - core supply pads")
    out("     - I/O supply pads")
    number = 1
    for side in SIDES:
        along = [pad for pad in ordered if pad["side"] == side]
        signals = sum(1 for pad in along if pad["domain"] == SIGNAL_DOMAIN)
        core_pads = sum(1 for pad in along if pad["name"] in ("VDD", "VSS"))
        out("   * - %s" % side)
        out("     - %d to %d" % (number, number + len(along) - 1))
        out("     - %d" % signals)
        out("     - %d" % core_pads)
        out("     - %d" % (len(along) - signals - core_pads))
        number += len(along)
    out("")
    out(".. list-table:: Pads in bonding order")
    out("   :header-rows: 1")
    out("")
    out("   * - number")
    out("     - side")
    out("     - port or supply")
    out("     - pad cell")
    out("     - bond pad centre x")
    out("     - bond pad centre y")
    out("     - supply")
    for number, pad in enumerate(ordered, 1):
        out("   * - %d" % number)
        out("     - %s" % pad["side"])
        out("     - ``%s``" % pad["name"])
        out("     - %s" % pad["master"])
        out("     - %.1f" % pad["centre"][0])
        out("     - %.1f" % pad["centre"][1])
        out("     - %s" % pad["domain"])
    with open(args.out, "w") as rst:
        rst.write("\n".join(lines) + "\n")
    print("pad_order: %d pads from %s written to %s" % (len(ordered), args.def_path, args.out))


if __name__ == "__main__":
    main()
