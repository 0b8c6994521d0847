#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 50.0
SLACK = 0.05
REACH = 2.0


class Failure(Exception):
    pass


def read_technology(path):
    layers = []
    limits = {}
    kinds = {}
    widths = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF {path}: {error}")
    name = None
    for line in lines:
        text = line.split("#")[0].strip()
        if name is None:
            match = re.fullmatch(r"LAYER\s+(\S+)", text)
            if match:
                name = match.group(1)
                layers.append(name)
            continue
        if text == f"END {name}":
            name = None
            continue
        words = text.rstrip(";").split()
        if words[:1] == ["TYPE"]:
            kinds[name] = words[1]
        if words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[name] = float(words[2])
        if words[:1] == ["WIDTH"] and len(words) == 2 and name not in widths:
            widths[name] = float(words[1])
    if not limits:
        raise Failure(f"{path} gives no DCCURRENTDENSITY")

    # each cut layer between the routing layers on either side of it
    metals = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cuts = {}
    for index, layer in enumerate(layers):
        if kinds.get(layer) != "CUT":
            continue
        below = [other for other in layers[:index] if other in metals]
        above = [other for other in layers[index + 1:] if other in metals]
        if below and above:
            cuts[(below[-1], above[0])] = layer
    return {"order": layers, "kinds": kinds, "limits": limits, "widths": widths, "cuts": cuts}


def def_statements(stream, section):
    inside = False
    buffer = []
    for line in stream:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        buffer.extend(words)
        if buffer and buffer[-1] == ";":
            yield buffer[:-1]
            buffer = []
        elif buffer and buffer[-1].endswith(";"):
            buffer[-1] = buffer[-1][:-1]
            yield buffer
            buffer = []
    if inside:
        raise Failure(f"the DEF ends inside {section}")


def via_from_words(words, units):
    name = words[1]
    options = {}
    rects = defaultdict(list)
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Failure(f"via {name}: cannot read '{words[index]}'")
        key = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        if key == "RECT":
            numbers = [float(value) / units for value in values[1:] if value not in ("(", ")")]
            rects[values[0]].append(ordered(numbers))
        elif key == "POLYGON":
            raise Failure(f"via {name}: polygons are not read")
        else:
            options[key] = values
    if "VIARULE" in options:
        bottom, cut, top = options["LAYERS"]
        width, height = (float(value) / units for value in options["CUTSIZE"])
        space_x, space_y = (float(value) / units for value in options["CUTSPACING"])
        enclosure = [float(value) / units for value in options["ENCLOSURE"]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        if "ORIGIN" in options or "OFFSET" in options or "PATTERN" in options:
            raise Failure(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        array = (-span_x / 2, -span_y / 2, span_x / 2, span_y / 2)
        shapes = {
            bottom: [(array[0] - enclosure[0], array[1] - enclosure[1], array[2] + enclosure[0], array[3] + enclosure[1])],
            top: [(array[0] - enclosure[2], array[1] - enclosure[3], array[2] + enclosure[2], array[3] + enclosure[3])],
        }
        return name, {"cut": cut, "cuts": rows * columns, "array": array, "shapes": shapes}
    if rects:
        return name, {"rects": dict(rects)}
    raise Failure(f"via {name}: neither a rule nor rectangles")


def read_masters(paths):
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise Failure(f"cannot read the cell LEF {path}: {error}")
        with stream:
            master = pin = layer = None
            for line in stream:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    master["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and len(words) == 5:
                    master["pins"][pin].append((layer, ordered([float(word) for word in words[1:]])))
    return masters


def place(box, origin, size, x, y, orient):
    width, height = size
    x0, y0, x1, y1 = box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_layout(path, nets, technology, masters):
    kinds = technology["kinds"]
    wires = {net: defaultdict(list) for net in nets}
    pins = {net: defaultdict(list) for net in nets}
    vias = {net: [] for net in nets}
    definitions = {}
    units = None
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read the layout {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["VIAS"]:
                break
        if units is None:
            raise Failure(f"{path} has no UNITS or no VIAS before its nets")
        stream.seek(0)
        for words in def_statements(stream, "VIAS"):
            name, via = via_from_words(words, units)
            if "rects" in via:
                cut = [layer for layer in via["rects"] if kinds.get(layer) == "CUT"]
                if len(cut) != 1:
                    raise Failure(f"via {name}: not one cut layer")
                boxes = via["rects"][cut[0]]
                via = {"cut": cut[0], "cuts": len(boxes),
                       "array": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
                       "shapes": {layer: boxes for layer, boxes in via["rects"].items() if layer != cut[0]}}
            definitions[name] = via

        # instances, then the supply nets with the pins that they join
        stream.seek(0)
        instances = {}
        for words in def_statements(stream, "COMPONENTS"):
            if len(words) > 2 and words[2] in masters and "(" in words:
                at = words.index("(")
                instances[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
        stream.seek(0)
        found = set()
        for words in def_statements(stream, "SPECIALNETS"):
            if len(words) < 2 or words[1] not in nets:
                continue
            net = words[1]
            found.add(net)
            read_special_net(words, units, definitions, wires[net], vias[net])
            header = words[2:words.index("+")] if "+" in words else words[2:]
            joined = [(header[i + 1], header[i + 2]) for i in range(len(header) - 3) if header[i] == "(" and header[i + 3] == ")"]
            every = {pin for instance, pin in joined if instance == "*"}
            named = {(instance, pin) for instance, pin in joined if instance != "*"}
            for name, (master, x, y, orient) in instances.items():
                view = masters[master]
                for pin, boxes in view["pins"].items():
                    if pin in every or (name, pin) in named:
                        for layer, box in boxes:
                            pins[net][layer].append(place(box, view["origin"], view["size"], x, y, orient))
    if missing := set(nets) - found:
        raise Failure(f"{path} has no special wiring for {', '.join(sorted(missing))}")
    return wires, pins, vias


PATH_KEYS = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_KEYS = ("SHAPE", "STYLE", "MASK")


def read_special_net(words, units, definitions, shapes, vias):
    net = words[1]
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        key = words[index + 1] if index + 1 < len(words) else ""
        if word == "NEW" or word == "+" and key in PATH_KEYS:
            start = index + 1 if word == "NEW" else index + 2 + (key == "SHIELD")
            end = start
            while end < len(words) and words[end] != "NEW" and not (words[end] == "+" and end + 1 < len(words) and words[end + 1] not in WIRE_KEYS):
                end += 1
            read_path(net, words[start:end], units, definitions, shapes, vias)
            index = end
        elif word == "+" and key == "RECT":
            values = words[index + 2:index + 9]
            numbers = [value for value in values[1:] if value not in ("(", ")")]
            try:
                shapes[values[0]].append(ordered([float(value) / units for value in numbers]))
            except (IndexError, ValueError):
                raise Failure(f"{net}: cannot read RECT {' '.join(values)}")
            index += 9
        elif word == "+" and key in ("POLYGON", "VIA"):
            raise Failure(f"{net}: special wiring of kind {key} is not read")
        elif word == "+":
            index += 2
            while index < len(words) and words[index] not in ("+", "NEW"):
                index += 1
        else:
            raise Failure(f"{net}: cannot read '{word}' in its special wiring")


def ordered(numbers):
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_path(net, words, units, definitions, shapes, vias):
    layer = words[0]
    try:
        width = float(words[1]) / units
    except (IndexError, ValueError):
        raise Failure(f"{net}: cannot read the wire {' '.join(words[:6])}")
    index = 2
    points = []
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE":
                    raise Failure(f"{net}: wire styles are not read")
                index += 3
                continue
            raise Failure(f"{net}: cannot read '+ {words[index + 1]}' in a wire")
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or len(values) == 3 and values[2] != "0":
                raise Failure(f"{net}: cannot read the point ( {' '.join(values)} )")
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = close + 1
            continue
        if word in definitions:
            if not points:
                raise Failure(f"{net}: via {word} without a point")
            if index + 1 < len(words) and words[index + 1] == "DO":
                raise Failure(f"{net}: via arrays (DO ... BY) are not read")
            via = definitions[word]
            x, y = points[-1]
            pads = [b for boxes in via["shapes"].values() for b in boxes] or [via["array"]]
            box = (min(b[0] for b in pads), min(b[1] for b in pads), max(b[2] for b in pads), max(b[3] for b in pads))
            vias.append({"name": word, "cut": via["cut"], "cuts": via["cuts"], "x": x, "y": y,
                         "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
            for metal, boxes in via["shapes"].items():
                for b in boxes:
                    shapes[metal].append((x + b[0], y + b[1], x + b[2], y + b[3]))
            index += 1
            continue
        raise Failure(f"{net}: cannot read '{word}' in a wire")
    if width > 0:
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Failure(f"{net}: a diagonal wire at ({x0:g}, {y0:g})")
            shapes[layer].append((min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                                  max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))


class Index:
    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(boxes):
            for i in range(int(math.floor(x0 / BIN)), int(math.floor(x1 / BIN)) + 1):
                for j in range(int(math.floor(y0 / BIN)), int(math.floor(y1 / BIN)) + 1):
                    self.bins[(i, j)].append(number)

    def near(self, x0, y0, x1, y1):
        seen = set()
        for i in range(int(math.floor(min(x0, x1) / BIN)), int(math.floor(max(x0, x1) / BIN)) + 1):
            for j in range(int(math.floor(min(y0, y1) / BIN)), int(math.floor(max(y0, y1) / BIN)) + 1):
                for number in self.bins.get((i, j), ()):
                    if number not in seen:
                        seen.add(number)
                        yield number, self.boxes[number]


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def contains(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def wire_width(index, x0, y0, x1, y1):
    # the narrowest cross-section along the segment, where each point takes the widest shape over it
    if (x0, y0) > (x1, y1):
        x0, y0, x1, y1 = x1, y1, x0, y0
    length = math.hypot(x1 - x0, y1 - y0)
    covers = []
    for _, box in index.near(x0, y0, x1, y1):
        if length == 0:
            if contains(box, x0, y0):
                covers.append((0.0, 1.0, min(box[2] - box[0], box[3] - box[1])))
            continue
        low, high = 0.0, 1.0
        for start, step, lo, hi in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
            if step == 0:
                if not lo - SLACK <= start <= hi + SLACK:
                    low, high = 1.0, 0.0
                continue
            a, b = (lo - SLACK - start) / step, (hi + SLACK - start) / step
            low, high = max(low, min(a, b)), min(high, max(a, b))
        if high >= low:
            covers.append((low, high, min(box[2] - box[0], box[3] - box[1])))
    if not covers:
        return None
    cuts = sorted({0.0, 1.0} | {value for cover in covers for value in cover[:2] if 0 < value < 1})
    narrowest = math.inf
    for a, b in zip(cuts, cuts[1:]):
        middle = (a + b) / 2
        widths = [cover[2] for cover in covers if cover[0] - 1e-9 <= middle <= cover[1] + 1e-9]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Failure(f"{path}: the header is not {','.join(HEADER)}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                raise Failure(f"{path}:{line}: {len(fields)} fields, not 7")
            try:
                numbers = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Failure(f"{path}:{line}: cannot read '{','.join(fields)}'")
            if not all(math.isfinite(value) for value in numbers):
                raise Failure(f"{path}:{line}: a value is not finite")
            layer0, layer1 = fields[0].strip(), fields[3].strip()
            if not layer0 or not layer1:
                raise Failure(f"{path}:{line}: a layer is missing")
            rows.append((layer0, numbers[0], numbers[1], layer1, numbers[2], numbers[3], abs(numbers[4])))
    if not rows:
        raise Failure(f"{path}: no segments")
    return rows


def check_net(net, rows, wires, pins, vias, technology, scale, margin):
    limits = technology["limits"]
    kinds = technology["kinds"]
    indexes = {layer: Index(boxes) for layer, boxes in wires.items()}
    pin_indexes = {layer: Index(boxes) for layer, boxes in pins.items()}
    via_indexes = defaultdict(list)
    for via in vias:
        via_indexes[via["cut"]].append(via)
    via_indexes = {cut: (Index([via["box"] for via in group]), group) for cut, group in via_indexes.items()}
    results = []
    unmatched = []
    through = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if kinds.get(layer0) != "ROUTING" or layer0 not in limits:
                raise Failure(f"{net}: no DC current limit for the wire layer {layer0}")
            width = wire_width(indexes[layer0], x0, y0, x1, y1) if layer0 in indexes else None
            kind = "wire"
            if width is None and layer0 in pin_indexes:
                width = wire_width(pin_indexes[layer0], x0, y0, x1, y1)
                kind = "pin"

            # a segment on no known shape runs inside a cell whose LEF was not read, or on a pin
            # polygon, so it is held to the layer's minimum width
            if width is None:
                if layer0 not in technology["widths"]:
                    raise Failure(f"{net}: no minimum width for {layer0}")
                width = technology["widths"][layer0]
                kind = "cell"
            allowed = margin * limits[layer0] * 1e-3 * width
            results.append({"net": net, "kind": kind, "layer": layer0, "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                            "size": f"{width:g} um", "current": scale * current, "allowed": allowed,
                            "ratio": scale * current / allowed})
            continue
        cut = technology["cuts"].get((layer0, layer1)) or technology["cuts"].get((layer1, layer0))
        if cut is None:
            raise Failure(f"{net}: a segment from {layer0} to {layer1} crosses no single cut layer")
        if cut not in limits:
            raise Failure(f"{net}: no DC current limit for the cut layer {cut}")

        # the solver's via nodes can sit anywhere on the via's metal, so the nearest via takes the segment
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        match = None
        if cut in via_indexes:
            index, group = via_indexes[cut]
            near = [(distance(box, x, y), number) for number, box in index.near(x - REACH, y - REACH, x + REACH, y + REACH)]
            if near and min(near)[0] <= REACH:
                match = min(near)[1]
        if match is None:
            unmatched.append(f"{cut} at ({x:g}, {y:g})")
            continue
        through[(cut, match)] += current

    # the solver may split one via array into several branches, so the array's current is their sum
    for (cut, number), current in through.items():
        via = via_indexes[cut][1][number]
        allowed = margin * limits[cut] * 1e-3 * via["cuts"]
        results.append({"net": net, "kind": "via", "layer": cut, "x0": via["x"], "y0": via["y"], "x1": via["x"], "y1": via["y"],
                        "size": f"{via['cuts']} cuts", "current": scale * current, "allowed": allowed,
                        "ratio": scale * current / allowed})
    return results, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/porthole/ir", help="the sign-off run's ir folder")
    parser.add_argument("--layout", help="the DEF that the run analysed (default: IR/../layout/final.def)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cells", nargs="*", help="LEF views whose supply pins carry current too (default: the run's own list)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="current multiplier over the workload")
    parser.add_argument("--margin", type=float, default=0.5, help="share of the LEF's limit allowed")
    parser.add_argument("--write", help="folder for one NET.em.csv per net with every checked item")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        results, problems, order = run(arguments)
    except Failure as error:
        print(f"check_em: FAIL: {error}")
        return 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_em: FAIL: cannot read the inputs ({type(error).__name__}: {error})")
        return 2
    return report(arguments, results, problems, order)


def run(arguments):
    layout = arguments.layout or os.path.join(os.path.dirname(os.path.abspath(arguments.ir)), "layout", "final.def")
    technology = read_technology(arguments.lef)
    currents = {net: read_currents(os.path.join(arguments.ir, f"{net}.current.csv")) for net in arguments.nets}
    cells = arguments.cells if arguments.cells is not None else run_lefs(os.path.dirname(os.path.abspath(arguments.ir)))
    masters = read_masters(lef for lef in cells if os.path.abspath(lef) != os.path.abspath(arguments.lef))
    wires, pins, vias = read_layout(layout, arguments.nets, technology, masters)
    results = []
    problems = []
    for net in arguments.nets:
        found, unmatched = check_net(net, currents[net], wires[net], pins[net], vias[net], technology, arguments.scale, arguments.margin)
        results.extend(found)
        problems.extend(f"{net}: {text}" for text in unmatched)
        if arguments.write:
            os.makedirs(arguments.write, exist_ok=True)
            with open(os.path.join(arguments.write, f"{net}.em.csv"), "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["kind", "layer", "x0", "y0", "x1", "y1", "size", "current_a", "allowed_a", "ratio"])
                for item in found:
                    writer.writerow([item["kind"], item["layer"], f"{item['x0']:.3f}", f"{item['y0']:.3f}", f"{item['x1']:.3f}",
                                     f"{item['y1']:.3f}", item["size"], f"{item['current']:.4e}", f"{item['allowed']:.4e}", f"{item['ratio']:.5f}"])
    return results, problems, technology["order"]


def run_lefs(run):
    # the sign-off run lists the LEF views that it read the layout with
    script = os.path.join(run, "layout", "export.tcl")
    try:
        with open(script) as stream:
            match = re.search(r"set ::so::lefs \[list (.*)\]", stream.read())
    except OSError as error:
        raise Failure(f"cannot read {script} for the run's LEF views: {error}")
    if not match:
        raise Failure(f"{script} lists no LEF views")
    return re.findall(r'"([^"]+)"', match.group(1))


def report(arguments, results, problems, order):
    print(f"electromigration: {len(results)} supply wires and vias of {', '.join(arguments.nets)}, "
          f"currents times {arguments.scale:g}, against {arguments.margin:g} of the LEF's DCCURRENTDENSITY")
    print("half the LEF limit is the specification's bound for a 125 C junction and 15 years powered; "
          "the LEF's own figures hold for 105 C and 11 years")
    print()
    print(f"{'net':<5} {'kind':<5} {'layer':<10} {'location (um)':<28} {'size':<11} {'current mA':>11} {'allowed mA':>11} {'ratio':>7}")
    for item in sorted(results, key=lambda item: -item["ratio"])[:arguments.worst]:
        if item["kind"] == "via":
            place = f"({item['x0']:.2f}, {item['y0']:.2f})"
        else:
            place = f"({item['x0']:.2f}, {item['y0']:.2f})-({item['x1']:.2f}, {item['y1']:.2f})"
        print(f"{item['net']:<5} {item['kind']:<5} {item['layer']:<10} {place:<28} {item['size']:<11} "
              f"{item['current'] * 1e3:>11.4f} {item['allowed'] * 1e3:>11.4f} {item['ratio']:>7.3f}")
    print()
    layers = defaultdict(list)
    for item in results:
        layers[item["layer"]].append(item)
    print(f"{'layer':<10} {'items':>8} {'worst ratio':>12} {'its mA':>10} {'over':>6}")
    over = 0
    for layer in sorted(layers, key=lambda name: order.index(name) if name in order else len(order)):
        items = layers[layer]
        worst = max(items, key=lambda item: item["ratio"])
        count = sum(item["ratio"] >= 1 for item in items)
        over += count
        print(f"{layer:<10} {len(items):>8} {worst['ratio']:>12.4f} {worst['current'] * 1e3:>10.4f} {count:>6}")
    print()
    if problems:
        print(f"check_em: FAIL: {len(problems)} via segments match no via of the layout, so they were not judged:")
        for text in problems[:10]:
            print(f"  {text}")
        return 1
    if over:
        print(f"check_em: FAIL: {over} wires or vias at or over {arguments.margin:g} of their limit")
        return 1
    print(f"check_em: PASS: worst ratio {max(item['ratio'] for item in results):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
