#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SOURCES = re.compile(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]')
PAD_SPAN = 80.0
EDGE = 0.01


class Failure(Exception):
    pass


def read_sources(path):
    try:
        with open(path) as stream:
            lines = [line for line in stream if line.startswith("set ::so::sources")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if len(lines) != 1:
        raise Failure(f"{path} has {len(lines)} source lists, expected one")
    boxes = []
    for layer, numbers in SOURCES.findall(lines[0]):
        x0, y0, x1, y1 = (int(value.strip('"')) / 1000 for value in numbers.split())
        boxes.append((layer, x0, y0, x1, y1))
    if not boxes:
        raise Failure(f"{path} lists no source")
    return boxes


# feed points of one pad lie within a pad's width of each other along the die's edge
def group_pads(boxes, die):
    pads = []
    for box in boxes:
        x = (box[1] + box[3]) / 2
        y = (box[2] + box[4]) / 2
        distances = {"west": x, "east": die - x, "south": y, "north": die - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        for pad in pads:
            if pad["side"] == side and abs(pad["along"] - along) <= PAD_SPAN:
                pad["boxes"].append(box)
                break
        else:
            pads.append({"side": side, "along": along, "boxes": [box]})
    return pads


def inside(layer, x, y, box):
    return layer == box[0] and box[1] - EDGE <= x <= box[3] + EDGE and box[2] - EDGE <= y <= box[4] + EDGE


# each feed point's current is what crosses the edge of its square
def feed_currents(path, boxes):
    totals = [0.0] * len(boxes)
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise Failure(f"{path} does not start with the solver's header")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot read {row}")
            for index, box in enumerate(boxes):
                if inside(layer0, x0, y0, box) != inside(layer1, x1, y1, box):
                    totals[index] += abs(current)
    return totals


def main():
    parser = argparse.ArgumentParser(description="current of each core supply pad from a sign-off run's ir folder")
    parser.add_argument("--ir", default="build/signoff/porthole/ir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--die", type=float, default=2720.0, help="die width and height in um")
    parser.add_argument("--scale", type=float, default=1.25)
    arguments = parser.parse_args()
    try:
        print(f"{'net':4s} {'pad':6s} {'at (um)':>8s} {'points':>6s} {'mA':>8s} {'mA x' + format(arguments.scale, 'g'):>9s}")
        for net in arguments.nets:
            boxes = read_sources(os.path.join(arguments.ir, f"{net}.tcl"))
            totals = feed_currents(os.path.join(arguments.ir, f"{net}.current.csv"), boxes)
            if min(totals) <= 0.0:
                raise Failure(f"{net}: a feed point carries no current")
            currents = dict(zip(boxes, totals))
            for pad in sorted(group_pads(boxes, arguments.die), key=lambda pad: (pad["side"], pad["along"])):
                current = sum(currents[box] for box in pad["boxes"]) * 1e3
                print(f"{net:4s} {pad['side']:6s} {pad['along']:8.1f} {len(pad['boxes']):6d} {current:8.2f} "
                      f"{current * arguments.scale:9.2f}")
            print(f"{net:4s} {'total':6s} {'':8s} {len(boxes):6d} {sum(totals) * 1e3:8.2f} "
                  f"{sum(totals) * 1e3 * arguments.scale:9.2f}")
    except Failure as error:
        print(f"pad_currents: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
