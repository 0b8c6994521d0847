#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em

# 5 x 7 glyphs, one 5-bit row each, top row first
FONT = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31),
    "F": (31, 16, 16, 30, 16, 16, 16), "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10),
    "X": (17, 17, 10, 4, 10, 17, 17), "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13), "x": (0, 0, 17, 10, 4, 10, 17),
    " ": (0, 0, 0, 0, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "%": (24, 25, 2, 4, 8, 19, 3), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "-": (0, 0, 0, 31, 0, 0, 0), ":": (0, 12, 12, 0, 12, 12, 0), "/": (0, 1, 2, 4, 8, 16, 0),
    "=": (0, 0, 31, 0, 31, 0, 0), "+": (0, 4, 4, 31, 4, 4, 0), ">": (8, 4, 2, 1, 2, 4, 8),
    "_": (0, 0, 0, 0, 0, 0, 31),
}
RAMP = [(0.0, (48, 18, 59)), (0.25, (50, 120, 220)), (0.5, (30, 195, 160)), (0.75, (240, 200, 40)), (1.0, (200, 30, 20))]
OVER = (255, 0, 255)
EMPTY = (235, 235, 235)
MARGIN = 12

# bins of about 15 um hold at least one rail of each net, which rows 3.78 um apart give
CELLS = 180


def colours(values):
    values = numpy.clip(values, 0.0, 1.0)
    stops = numpy.array([stop for stop, _ in RAMP])
    table = numpy.array([colour for _, colour in RAMP], dtype=float)
    return numpy.stack([numpy.interp(values, stops, table[:, channel]) for channel in range(3)], axis=-1).astype(numpy.uint8)


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(image, x, y, text, scale=1, colour=(0, 0, 0)):
    for character in text:
        glyph = FONT.get(character) or FONT.get(character.upper())
        if glyph is None:
            raise ValueError(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_sizes(lef, sizes):
    with open(lef) as stream:
        name = None
        for line in stream:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None


def read_floorplan(path, lefs, macro_folder):
    sizes = {}
    for lef in lefs:
        read_sizes(lef, sizes)
    die = None
    rows = []
    placed = []
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[:1] == ["ROW"] and words[2] in sizes:
                x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units
                rows.append((x, y, x + count * step, y + sizes[words[2]][1]))
            elif words[:1] == ["-"] and len(words) > 2 and (words[2].startswith("RM_") or words[2] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")):
                at = words.index("(")
                placed.append((words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4]))
            elif words[:1] == ["NETS"]:
                break
    if die is None or not rows:
        raise check_em.Failure(f"{path} has no die area or no rows")
    blocks = []
    for master, x, y, orient in placed:
        if master not in sizes:
            read_sizes(os.path.join(macro_folder, f"{master}.lef"), sizes)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((master, (x, y, x + width, y + height)))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return die, core, blocks


def bin_size(floorplan):
    die = floorplan[0]
    return max(die[2] - die[0], die[3] - die[1]) / CELLS


def render(points, floorplan, title, lines, scale_labels, zoom, log_scale, caption):
    die, core, blocks = floorplan
    step = bin_size(floorplan)
    grid = numpy.full((CELLS, CELLS), -numpy.inf)
    if len(points):
        columns = numpy.clip(((points[:, 0] - die[0]) / step).astype(int), 0, CELLS - 1)
        rows = numpy.clip(CELLS - 1 - ((points[:, 1] - die[1]) / step).astype(int), 0, CELLS - 1)
        numpy.maximum.at(grid, (rows, columns), points[:, 2])
    grid = numpy.repeat(numpy.repeat(grid, zoom, axis=0), zoom, axis=1)
    map_size = CELLS * zoom
    step /= zoom
    filled = numpy.isfinite(grid)
    if log_scale:
        low, high = log_scale
        shade = numpy.where(filled, (numpy.log10(numpy.maximum(grid, 10.0 ** low)) - low) / (high - low), 0.0)
    else:
        shade = numpy.where(filled, grid, 0.0)

    top = MARGIN + 2 * 18 + len(lines) * 10
    bar_x = MARGIN + map_size + 14
    width = bar_x + 20 + max(text_width(label, 1) for _, label in scale_labels) + MARGIN
    height = top + map_size + 12 + 10 * len(caption) + MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    area = image[top:top + map_size, MARGIN:MARGIN + map_size]
    area[:] = EMPTY
    area[filled] = colours(shade[filled])
    area[filled & (shade > 1.0)] = OVER

    def frame(box, colour, thickness=1):
        x0 = MARGIN + int((box[0] - die[0]) / step)
        x1 = MARGIN + min(int((box[2] - die[0]) / step), map_size - 1)
        y0 = top + map_size - 1 - min(int((box[3] - die[1]) / step), map_size - 1)
        y1 = top + map_size - 1 - int((box[1] - die[1]) / step)
        for t in range(thickness):
            image[y0 + t, x0:x1 + 1] = colour
            image[y1 - t, x0:x1 + 1] = colour
            image[y0:y1 + 1, x0 + t] = colour
            image[y0:y1 + 1, x1 - t] = colour

    frame(die, (0, 0, 0))
    frame(core, (90, 90, 90))
    for master, box in blocks:
        frame(box, (0, 0, 0), 2 if master.startswith("sg13g2_IOPad") else 1)

    # colour bar, high end on top
    ramp = numpy.linspace(1.0, 0.0, map_size)
    image[top:top + map_size, bar_x:bar_x + 14] = colours(ramp)[:, None, :]
    for fraction, label in scale_labels:
        y = top + int((1.0 - fraction) * (map_size - 1))
        image[y, bar_x - 3:bar_x + 17] = (0, 0, 0)
        draw_text(image, bar_x + 20, min(max(y - 3, top), top + map_size - 7), label)

    draw_text(image, MARGIN, MARGIN, title[0], 2)
    draw_text(image, MARGIN, MARGIN + 18, title[1], 2)
    for number, line in enumerate(lines):
        draw_text(image, MARGIN, MARGIN + 38 + 10 * number, line)
    for number, line in enumerate(caption):
        draw_text(image, MARGIN, top + map_size + 8 + 10 * number, line)
    return image


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise check_em.Failure(f"cannot read {path}: {error}")
    points = []
    with stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise check_em.Failure(f"{path}: unexpected header {header}")
        for line, fields in enumerate(reader, start=2):
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                raise check_em.Failure(f"{path}:{line}: cannot read '{','.join(fields)}'")
    if not points:
        raise check_em.Failure(f"{path}: no pins")
    return numpy.array(points)


def describe_run(ir, report_path):
    run = os.path.dirname(os.path.abspath(ir))
    stamp = max(os.path.getmtime(os.path.join(ir, name)) for name in os.listdir(ir) if name.endswith(".csv"))
    when = datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    folder = os.path.relpath(run, os.getcwd())
    fields = {"run folder": run if folder.startswith("..") else folder, "ir files written": when}
    name = os.path.basename(run)
    layouts = {}
    if os.path.exists(report_path):
        with open(report_path) as stream:
            report = json.load(stream)
        name = report.get("name", name)
        fields["sign-off run"] = f"{name} (signoff {report.get('version')}, verdict {report.get('verdict')})"
        if report.get("not_run"):
            fields["checks run"] = ", ".join(report.get("checks", {}))
        layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    else:
        fields["sign-off run"] = f"{name} (report.json not written yet)"
    if not layouts:
        digest = hashlib.sha256()
        with open(os.path.join(run, "layout", "final.def"), "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        layouts = {"layout/final.def of the run": digest.hexdigest()}
    path, digest = next(iter(layouts.items()))
    fields["layout"] = f"{path}, sha256 {digest[:16]}"
    caption = [f"RUN {name.upper()} IN {fields['run folder'].upper()}", f"LAYOUT SHA256 {digest[:12].upper()}, IR FILES {when.upper()}"]
    return fields, caption


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/porthole/ir")
    parser.add_argument("--layout")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--macro-lef-folder", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the corner that the run analysed")
    parser.add_argument("--corner", default="typical", help="the run's power corner, for the titles")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop-limit", type=float, default=2.0, help="percent of the supply at the scaled power")
    parser.add_argument("--margin", type=float, default=0.5)
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--doc", default="doc")
    arguments = parser.parse_args()
    try:
        make_maps(arguments)
    except (check_em.Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"power_maps: FAIL: {error}")
        return 2
    return 0


def make_maps(arguments):
    run = os.path.dirname(os.path.abspath(arguments.ir))
    layout = arguments.layout or os.path.join(run, "layout", "final.def")
    lefs = [os.path.join(os.path.dirname(arguments.lef), name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    floorplan = read_floorplan(layout, lefs, arguments.macro_lef_folder)
    fields, caption = describe_run(arguments.ir, os.path.join(run, "report.json"))
    nets = arguments.power + arguments.ground
    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(arguments.doc, exist_ok=True)
    limit_mv = arguments.drop_limit / 100 * arguments.volts * 1e3
    summary = []

    # ir drop, scaled to the stated power
    for net in nets:
        points = read_voltages(os.path.join(arguments.ir, f"{net}.voltage.csv"))
        supply = arguments.volts if net in arguments.power else 0.0
        drop = numpy.abs(points[:, 2] - supply) * 1e3
        worst = float(drop.max())
        scaled = worst * arguments.scale
        summary.append(f"{net} drop: {worst:.2f} mV ({100 * worst / arguments.volts / 1e3:.3f}%) at the workload, "
                       f"{scaled:.2f} mV ({100 * scaled / arguments.volts / 1e3:.3f}%) at {arguments.scale:g} times")
        top_mv = limit_mv
        while top_mv / 2 >= scaled and top_mv > limit_mv / 8:
            top_mv /= 2
        labels = [(fraction, f"{fraction * top_mv:.2f} mV") for fraction in (0.0, 0.25, 0.5, 0.75)]
        labels.append((1.0, f"{top_mv:.2f} mV ({100 * top_mv / limit_mv:g}% OF LIMIT)" if top_mv < limit_mv else f"{limit_mv:.1f} mV (LIMIT)"))
        values = numpy.column_stack([points[:, :2], drop * arguments.scale / top_mv])
        title = (f"{net} STATIC IR DROP", f"AT {arguments.scale:g}x WORKLOAD POWER, {arguments.corner.upper()} CORNER")
        lines = [f"WORST {scaled:.2f} mV ({100 * scaled / arguments.volts / 1e3:.2f}%), LIMIT {limit_mv:.1f} mV",
                 f"{len(points)} PINS, WORST PER {bin_size(floorplan):.1f} um SQUARE"]
        for folder, zoom in ((arguments.out, 4), (arguments.doc, 2)):
            write_png(os.path.join(folder, f"ir_{net.lower()}.png"), render(values, floorplan, title, lines, labels, zoom, None, caption))

    # electromigration, as the ratio to the allowed current
    check = argparse.Namespace(ir=arguments.ir, layout=layout, lef=arguments.lef, cells=None, nets=nets, scale=arguments.scale,
                               margin=arguments.margin, write=arguments.out)
    results, problems, _ = check_em.run(check)
    if problems:
        raise check_em.Failure(f"{len(problems)} via segments match no via of the layout, first {problems[0]}")
    for net in nets:
        items = [item for item in results if item["net"] == net]
        worst = max(items, key=lambda item: item["ratio"])
        summary.append(f"{net} electromigration: worst ratio {worst['ratio']:.4f} ({worst['kind']} on {worst['layer']}) "
                       f"over {len(items)} wires and vias")
        values = numpy.array([((item["x0"] + item["x1"]) / 2, (item["y0"] + item["y1"]) / 2, item["ratio"]) for item in items])
        labels = [(0.0, "0.0001"), (0.25, "0.001"), (0.5, "0.01"), (0.75, "0.1"), (1.0, "1 (LIMIT)")]
        title = (f"{net} ELECTROMIGRATION", f"AT {arguments.scale:g}x WORKLOAD CURRENT, {arguments.corner.upper()} CORNER")
        lines = [f"RATIO TO {arguments.margin:g} x LEF DC LIMIT, WORST {worst['ratio']:.3f} ON {worst['layer'].upper()}",
                 f"{len(items)} WIRES AND VIAS, WORST PER {bin_size(floorplan):.1f} um SQUARE"]
        for folder, zoom in ((arguments.out, 4), (arguments.doc, 2)):
            write_png(os.path.join(folder, f"em_{net.lower()}.png"), render(values, floorplan, title, lines, labels, zoom, (-4.0, 0.0), caption))

    with open(os.path.join(arguments.doc, "power_maps.txt"), "w") as stream:
        stream.write("The maps were drawn by scripts/power_maps.py from this sign-off run:\n\n")
        for key, value in fields.items():
            stream.write(f":{key}: {value}\n")
        stream.write(f":scale: currents and drops times {arguments.scale:g}, supply {arguments.volts:g} V, {arguments.corner} corner\n")
        stream.write("\n")
        for line in summary:
            stream.write(f"* {line}\n")
    for line in summary:
        print(line)
    for net in nets:
        for kind in ("ir", "em"):
            path = os.path.join(arguments.doc, f"{kind}_{net.lower()}.png")
            size = os.path.getsize(path)
            if size >= 200 * 1024:
                raise check_em.Failure(f"{path} is {size} bytes, over 200 kB")
    print(f"maps in {arguments.out} and {arguments.doc}, caption in {os.path.join(arguments.doc, 'power_maps.txt')}")


if __name__ == "__main__":
    sys.exit(main())
