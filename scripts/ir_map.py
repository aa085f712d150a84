#!/usr/bin/env python3
# usage: ir_map.py RUN_DIR IMAGE.png, RUN_DIR being a sign-off output folder

import datetime
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")
EMPTY_BIN = (216, 216, 216)
FOOTER = ("Grey: no cell pin. A memory or a copy has one supply terminal in the solver's output,",
          "drawn as a square and labelled with its drop in mV.")
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


class InputError(Exception):
    pass


def readable(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    if os.path.getsize(path) == 0:
        raise InputError(f"empty input {path}")
    return path


def read_report(run_dir):
    path = readable(os.path.join(run_dir, "report.json"))
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    for key in ("name", "top", "verdict", "checks"):
        if key not in report:
            raise InputError(f"{path}: no '{key}'")
    if report["name"] != os.path.basename(os.path.normpath(run_dir)):
        raise InputError(f"{path}: the report is named {report['name']}, not after its folder")
    ir = report["checks"].get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check did not run")
    # report.json carries no date, so the report's own time stamp stands in
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return report, ir, stamp.strftime("%Y-%m-%d %H:%M UTC")


def read_supply(run_dir):
    path = readable(os.path.join(run_dir, "ir", "VDD.log"))
    with open(path) as file:
        for line in file:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s+V\s*$", line)
            if match:
                return float(match.group(1))
    raise InputError(f"{path}: no supply voltage")


def read_voltages(path):
    readable(path)
    names, xs, ys, volts = [], [], [], []
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != HEADER:
            raise InputError(f"{path}:1: unexpected header: {header}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6 or not fields[0] or not fields[2]:
                    raise ValueError
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
                if not np.isfinite([x, y, volt]).all():
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f"{path}: no pin voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


def colour_table(levels=64):
    anchors = np.array(VIRIDIS, dtype=float)
    position = np.linspace(0, len(anchors) - 1, levels)
    lower = np.floor(position).astype(int).clip(0, len(anchors) - 2)
    fraction = (position - lower)[:, None]
    return (anchors[lower] * (1 - fraction) + anchors[lower + 1] * fraction).round().astype(np.uint8)


def draw_panel(xs, ys, drops, width_um, height_um, bottom_um, bin_um, full_scale, table):
    columns = int(np.ceil(width_um / bin_um))
    rows = int((height_um - bottom_um) / bin_um) + 1
    column = np.clip((xs / bin_um).astype(int), 0, columns - 1)
    row = rows - 1 - np.clip(((ys - bottom_um) / bin_um).astype(int), 0, rows - 1)

    # each bin shows its worst pin
    worst = np.full(rows * columns, -np.inf)
    np.maximum.at(worst, row * columns + column, drops)
    worst = worst.reshape(rows, columns)

    panel = np.empty((rows, columns, 3), dtype=np.uint8)
    panel[:] = EMPTY_BIN
    covered = np.isfinite(worst)
    level = np.clip(np.where(covered, worst, 0) / full_scale * (len(table) - 1), 0, len(table) - 1).round().astype(int)
    panel[covered] = table[level[covered]]

    # A memory or a copy has one supply terminal in the solver's output, a
    # lone bin in a grey field; it is drawn as a larger square and labelled.
    padded = np.pad(covered, 2).astype(int)
    neighbours = sum(padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
                     for dy in range(-2, 3) for dx in range(-2, 3))
    lone = []
    for row_index, column_index in zip(*np.nonzero(covered & (neighbours == 1))):
        panel[max(0, row_index - 1):row_index + 2, max(0, column_index - 1):column_index + 2] = \
            table[level[row_index, column_index]]
        lone.append((row_index, column_index, worst[row_index, column_index]))
    return panel, lone


def nice_step(span):
    raw = span / 5
    power = 10 ** np.floor(np.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def write_ppm(path, image):
    with open(path, "wb") as file:
        file.write(b"P6\n%d %d\n255\n" % (image.shape[1], image.shape[0]))
        file.write(image.tobytes())


def main():
    if len(sys.argv) != 3:
        print("usage: ir_map.py RUN_DIR IMAGE.png")
        return 2
    run_dir, image_path = sys.argv[1], sys.argv[2]
    magick = shutil.which("magick")
    if not magick:
        raise InputError("ImageMagick's magick is not on PATH")

    report, ir, date = read_report(run_dir)
    level = report["top"]
    mode = report["name"][len(level) + 1:] if report["name"].startswith(level + "-") else report["name"]
    supply = read_supply(run_dir)

    nets = {}
    for net in NETS:
        names, xs, ys, volts = read_voltages(os.path.join(run_dir, "ir", f"{net}.voltage.csv"))
        drops = (supply - volts) if net == "VDD" else volts
        worst = int(np.argmax(drops))
        nets[net] = dict(names=names, xs=xs, ys=ys, drops=drops * 1e3, worst=worst)

    width_um = max(float(net["xs"].max()) for net in nets.values())
    height_um = max(float(net["ys"].max()) for net in nets.values())

    # A bin of a whole number of rail pitches holds the same number of rails
    # wherever it falls, so the rows do not show as stripes.
    rows_y = np.unique(np.round(nets["VDD"]["ys"], 3))
    steps, counts = np.unique(np.round(np.diff(rows_y), 3), return_counts=True)
    rail_pitch = float(steps[np.argmax(counts)])
    bin_um = rail_pitch * max(1, int(np.ceil(max(width_um, height_um) / 300 / rail_pitch)))
    zoom = max(1, int(560 // (max(width_um, height_um) / bin_um)))

    # bins count from just below the lowest rail, clear of its edges
    bottom_um = min(float(net["ys"].min()) for net in nets.values()) - rail_pitch / 4
    full_scale = max(float(net["drops"].max()) for net in nets.values())
    table = colour_table()

    panels, lone_bins = {}, {}
    for name, net in nets.items():
        panel, lone_bins[name] = draw_panel(net["xs"], net["ys"], net["drops"], width_um, height_um,
                                            bottom_um, bin_um, full_scale, table)
        panels[name] = panel.repeat(zoom, axis=0).repeat(zoom, axis=1)
    um_per_pixel = bin_um / zoom

    # tall layouts side by side, wide ones stacked
    panel_height, panel_width = panels["VDD"].shape[:2]
    side_by_side = panel_height > panel_width
    margin, title_height, label_height, bar_width = 16, 92, 22, 18
    if side_by_side:
        origins = {"VDD": (title_height + label_height, margin),
                   "VSS": (title_height + label_height, 2 * margin + panel_width)}
        plot_width = 3 * margin + 2 * panel_width
        plot_height = title_height + label_height + panel_height + margin
    else:
        origins = {"VDD": (title_height + label_height, margin),
                   "VSS": (title_height + 2 * label_height + panel_height + margin, margin)}
        plot_width = 2 * margin + panel_width
        plot_height = title_height + 2 * (label_height + panel_height) + 2 * margin
    bar_left = plot_width
    canvas_width = plot_width + bar_width + 70
    footer_height = 40
    canvas = np.full((plot_height + footer_height, canvas_width, 3), 255, dtype=np.uint8)

    for name, (top, left) in origins.items():
        canvas[top:top + panel_height, left:left + panel_width] = panels[name]

    # colour bar, worst at the top
    bar_top = title_height + label_height
    bar_height = plot_height - bar_top - margin
    bar = table[np.linspace(len(table) - 1, 0, bar_height).round().astype(int)]
    canvas[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = bar[:, None, :]

    # worst pin of each net, ringed in red
    rings = []
    for name, net in nets.items():
        top, left = origins[name]
        x = left + min(int(net["xs"][net["worst"]] / um_per_pixel), panel_width - 1)
        y = top + panel_height - 1 - min(int((net["ys"][net["worst"]] - bottom_um) / um_per_pixel), panel_height - 1)
        rings.append(f"circle {x},{y} {x + 7},{y}")

    def describe(name):
        net = nets[name]
        worst = net["worst"]
        instance = net["names"][worst]
        place = f"({net['xs'][worst]:.1f}, {net['ys'][worst]:.1f}) um"
        if not re.match(r"(FILLER|TAP|PHY_)", instance):
            place = f"{instance} {place}"
        drop = net["drops"][worst]
        kind = "drop" if name == "VDD" else "bounce"
        return f"{name} {kind} {drop:.2f} mV ({drop / (supply * 1e3) * 100:.3f}%) at {place}"

    lines = [
        f"{level}, {mode}: static drop at {supply:.2f} V",
        describe("VDD"),
        describe("VSS"),
        f"sign-off run {report['name']} ({report['verdict']}, ir {ir['status']}), report of {date}",
    ]

    with tempfile.TemporaryDirectory() as scratch:
        raster = os.path.join(scratch, "map.ppm")
        write_ppm(raster, canvas)
        command = [magick, raster, "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "14"]
        for number, line in enumerate(lines):
            command += ["-annotate", f"+{margin}+{22 + 21 * number}", line]
        command += ["-pointsize", "12"]
        for name, (top, left) in origins.items():
            label = "VDD drop" if name == "VDD" else "VSS bounce"
            command += ["-annotate", f"+{left}+{top - 6}", f"{label}, worst pin in each {bin_um:.2f} um square"]
        step = nice_step(full_scale)
        tick = 0.0
        while tick <= full_scale + 1e-9:
            y = bar_top + bar_height - 1 - int(tick / full_scale * (bar_height - 1))
            command += ["-annotate", f"+{bar_left + bar_width + 4}+{y + 4}", f"{tick:g}"]
            tick += step
        command += ["-annotate", f"+{bar_left - 4}+{bar_top - 6}", "mV"]
        command += ["-pointsize", "10"]
        for name, (top, left) in origins.items():
            for row_index, column_index, drop in lone_bins[name]:
                x = left + column_index * zoom + 10
                y = top + row_index * zoom + 4
                command += ["-annotate", f"+{x}+{y}", f"{drop:.2f}"]
        command += ["-pointsize", "12"]
        for number, line in enumerate(FOOTER):
            command += ["-annotate", f"+{margin}+{plot_height + 14 + 16 * number}", line]
        command += ["-fill", "none", "-stroke", "red", "-strokewidth", "2"]
        for ring in rings:
            command += ["-draw", ring]
        partial = os.path.join(scratch, "map.png")
        command += ["+dither", "-colors", "128", "PNG8:" + partial]
        subprocess.run(command, check=True)
        shutil.move(partial, image_path)

    print(f"PASS {image_path}: " + "; ".join(lines[1:3]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
