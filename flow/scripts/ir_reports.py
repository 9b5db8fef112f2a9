# Per-mode static IR reports and drop maps from sign-off's power and IR output
#
# $PYTHON_EXE flow/scripts/ir_reports.py DEF LIMITS OUT_DIR MODE=SIGNOFF_DIR [MODE=SIGNOFF_DIR ...]
#
# The database is the one beside the DEF (same name, .odb); each sign-off output must have read it.

import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
FACTOR = 1.25
WORST_COUNT = 20

# Filler and decap cells draw no current and are left out of the worst instances
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Die and keep-out from the routed DEF
def read_floorplan(def_path):
    units = None
    die = None
    keepouts = []
    try:
        handle = open(def_path)
    except OSError as error:
        raise InputError(f"cannot read {def_path}: {error.strerror}")
    with handle:
        in_blockages = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[0:4]
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line:
                keepouts.append([float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])[0:4]])
    if units is None or die is None:
        raise InputError(f"{def_path} has no UNITS or DIEAREA")
    if not keepouts:
        raise InputError(f"{def_path} has no placement blockage for the keep-out")
    return [value / units for value in die], [[value / units for value in box] for box in keepouts]


# Workload, power and the IR check's verdict from report.json
def read_report(directory, mode, database):
    path = directory / "report.json"
    try:
        report = json.loads(read_text(path))
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
        total_text = next(item["text"] for item in power["items"] if item["name"] == "total")
        odb_hash = report["inputs"][database]
    except InputError:
        raise
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        raise InputError(f"{path} is not a sign-off report of {database} with power and IR checks ({error!r})")
    found = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total_text)
    if found is None:
        raise InputError(f"{path}: cannot read the workload from '{total_text}'")
    workload, run_mode, corner = found.groups()
    if run_mode != mode:
        raise InputError(f"{path} holds power in mode {run_mode}, not {mode}")
    for name in ("power_mw", "pad_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path} has no figure {name}")
    ir_items = {item["name"]: item for item in ir["items"]}
    for rail in RAILS:
        if f"drop/{rail}" not in ir_items:
            raise InputError(f"{path}: the IR check has no rail {rail}")
    return {
        "workload": workload, "corner": corner, "figures": figures, "odb_hash": odb_hash,
        "ir_status": ir["status"], "ir_items": ir_items,
    }


def read_supply(directory):
    path = directory / "ir" / "VDD.log"
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(path), re.M)
    if found is None:
        raise InputError(f"{path} gives no supply voltage")
    return float(found.group(1))


def read_instances(directory):
    path = directory / "power" / "instances.tsv"
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                cells[fields[0]] = (fields[1], float(fields[-1]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        raise InputError(f"{path} lists no instance")
    return cells


# Worst drop of each instance on one rail
def read_drops(directory, rail, supply):
    path = directory / "ir" / f"{rail}.voltage.csv"
    reference = supply if rail == "VDD" else 0.0
    worst = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path} (rail {rail} missing): {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                name = row[0].replace("\\", "")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(map(math.isfinite, (x, y, volts))):
                    raise ValueError
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {row}")
            drop = abs(reference - volts)
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
    if not worst:
        raise InputError(f"{path} holds no node")
    return worst


# Drop map
MAP_SIZE = 500
MAP_LEFT = 12
MAP_TOP = 50
BAR_LEFT = 530
BAR_WIDTH = 18
IMAGE_SIZE = 600
WHITE = 0xFFFFFFFF
BLACK = 0xFF000000
EMPTY = 0xFFDDDDDD
KEEPOUT = 0xFFD000D0
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 240)), (0.5, (40, 200, 120)), (0.75, (250, 200, 40)), (1.0, (200, 20, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
            return 0xFF000000 | rgb[0] << 16 | rgb[1] << 8 | rgb[2]
    return 0xFF000000


def draw_text(image, left, top, text, height=11, ink=BLACK):
    glyphs = db.TextGenerator.default_generator().text(text, 0.001)
    box = glyphs.bbox()
    step = box.height() / height
    columns = math.ceil(box.width() / step) + 1
    coverage = glyphs.rasterize(db.Point(box.left, box.bottom), db.Vector(step, step), db.Vector(step, step),
                                columns, height)
    for row in range(height):
        for column in range(columns):
            if coverage[row][column] > 0.3 * step * step:
                x, y = left + column, top + height - 1 - row
                if 0 <= x < IMAGE_SIZE and 0 <= y < IMAGE_SIZE:
                    image.set_pixel(x, y, ink)


def draw_box(image, left, top, right, bottom, ink):
    for x in range(left, right + 1):
        image.set_pixel(x, top, ink)
        image.set_pixel(x, bottom, ink)
    for y in range(top, bottom + 1):
        image.set_pixel(left, y, ink)
        image.set_pixel(right, y, ink)


def nice_ceiling(value):
    magnitude = 10 ** math.floor(math.log10(value))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 3.5, 4, 5, 6, 8, 10):
        if step * magnitude >= value:
            return step * magnitude
    return 10 * magnitude


def write_map(path, title, drops_mv, die, keepouts):
    image = lay.PixelBuffer(IMAGE_SIZE, IMAGE_SIZE)
    image.fill(WHITE)
    x0, y0, x1, y1 = die
    scale = MAP_SIZE / max(x1 - x0, y1 - y0)

    # Worst drop in each pixel
    pixels = {}
    for drop, x, y in drops_mv:
        column = min(int((x - x0) * scale), MAP_SIZE - 1)
        row = min(int((y1 - y) * scale), MAP_SIZE - 1)
        if drop > pixels.get((column, row), -1.0):
            pixels[(column, row)] = drop
    top = nice_ceiling(max(drop for drop, _, _ in drops_mv))

    # Rows are 3.78 um apart and a pixel is about 5.6 um, so a pixel without a node takes its
    # worst neighbour's drop to avoid stripes.
    filled = dict(pixels)
    for column, row in pixels:
        for neighbour in ((column, row - 1), (column, row + 1), (column - 1, row), (column + 1, row)):
            if 0 <= neighbour[0] < MAP_SIZE and 0 <= neighbour[1] < MAP_SIZE and neighbour not in pixels:
                filled[neighbour] = max(filled.get(neighbour, -1.0), pixels[(column, row)])
    for column in range(MAP_SIZE):
        for row in range(MAP_SIZE):
            drop = filled.get((column, row))
            image.set_pixel(MAP_LEFT + column, MAP_TOP + row, EMPTY if drop is None else colour(drop / top))

    draw_box(image, MAP_LEFT - 1, MAP_TOP - 1, MAP_LEFT + MAP_SIZE, MAP_TOP + MAP_SIZE, BLACK)
    for kx0, ky0, kx1, ky1 in keepouts:
        left, right = MAP_LEFT + int((kx0 - x0) * scale), MAP_LEFT + int((kx1 - x0) * scale)
        upper, lower = MAP_TOP + int((y1 - ky1) * scale), MAP_TOP + int((y1 - ky0) * scale)
        draw_box(image, left, upper, right, lower, KEEPOUT)
        draw_box(image, left + 1, upper + 1, right - 1, lower - 1, KEEPOUT)
        draw_text(image, right + 4, lower - 10, "keep-out", 10, KEEPOUT)

    # Colour scale in mV, spelt out since the font has capitals only
    draw_text(image, MAP_LEFT, 8, title, 14)
    draw_text(image, MAP_LEFT, 30, "grey: no cell (SRAMs, pad ring)", 10)
    draw_text(image, BAR_LEFT - 90, MAP_TOP - 16, "drop in millivolts", 10)
    for row in range(MAP_SIZE):
        for column in range(BAR_WIDTH):
            image.set_pixel(BAR_LEFT + column, MAP_TOP + row, colour(1.0 - row / (MAP_SIZE - 1)))
    draw_box(image, BAR_LEFT - 1, MAP_TOP - 1, BAR_LEFT + BAR_WIDTH, MAP_TOP + MAP_SIZE, BLACK)
    for tick in range(6):
        value = top * tick / 5
        row = MAP_TOP + round((MAP_SIZE - 1) * (1 - tick / 5))
        for column in range(BAR_WIDTH + 1, BAR_WIDTH + 5):
            image.set_pixel(BAR_LEFT + column, row, BLACK)
        draw_text(image, BAR_LEFT + BAR_WIDTH + 7, row - 5, f"{value:.2f}", 10)
    image.write_png(str(path))


def write_report(out_dir, mode, directory, database, die, keepouts, limit_pct):
    report = read_report(directory, mode, database)
    supply = read_supply(directory)
    cells = read_instances(directory)
    rails = {rail: read_drops(directory, rail, supply) for rail in RAILS}

    figures = report["figures"]
    total_mw = figures["power_mw"]
    pad_mw = figures["pad_power_mw"]
    limit_scaled = limit_pct * FACTOR
    lines = [
        f"Static IR drop, mode {mode}",
        "",
        f"Sign-off output   {directory}",
        f"Database          {database}, sha256 {report['odb_hash']}",
        f"Workload          {report['workload']} in mode {mode}, activity over {figures['workload_ns']:.1f} ns, "
        f"power at {report['corner']}",
        f"Power             {total_mw:.2f} mW in all, {pad_mw:.2f} mW in the pads, "
        f"{total_mw - pad_mw:.2f} mW in the core",
        f"Supply            {supply:.3f} V",
        f"Limit             {limit_pct:.1f}% at the workload's power, {limit_scaled:.1f}% at {FACTOR:g} times it",
        f"Sign-off IR check {report['ir_status']}",
        "",
        "The drops come from sign-off's static analysis of the core grid, which feeds each rail from",
        "its six pads and leaves the pads' own current out. For a fixed resistive grid with ideal",
        "sources the drop at every node is linear in the load currents, so the drop at 1.25 times",
        "the workload power is sign-off's drop multiplied by 1.25. Filler and decap cells are left",
        "out of the worst instances.",
        "",
        f"{'Rail':<6}{'Worst 1x (mV)':>15}{'1x (%)':>9}{'Worst 1.25x (mV)':>18}{'1.25x (%)':>11}"
        f"{'Limit (%)':>11}  Result",
    ]
    for rail, worst in rails.items():
        drop_mv = max(value[0] for value in worst.values()) * 1e3
        percent = drop_mv / (supply * 1e3) * 100
        scaled_percent = percent * FACTOR
        result = "met" if scaled_percent < limit_scaled else "exceeded"
        lines.append(f"{rail:<6}{drop_mv:>15.3f}{percent:>9.3f}{drop_mv * FACTOR:>18.3f}{scaled_percent:>11.3f}"
                     f"{limit_scaled:>11.1f}  {result}")

    for rail, worst in rails.items():
        drawing = [entry for entry in worst.items() if not PHYSICAL_ONLY.match(cells.get(entry[0], ("",))[0])]
        ranked = sorted(drawing, key=lambda entry: -entry[1][0])[:WORST_COUNT]
        lines += [
            "",
            f"Worst {WORST_COUNT} instances on {rail}",
            f"{'X (um)':>9}{'Y (um)':>10}{'1x (mV)':>9}{'1.25x (mV)':>12}{'Power (uW)':>12}  {'Cell':<22}Instance",
        ]
        for name, (drop, x, y) in ranked:
            cell, watts = cells.get(name, ("-", float("nan")))
            lines.append(f"{x:>9.2f}{y:>10.2f}{drop * 1e3:>9.3f}{drop * 1e3 * FACTOR:>12.3f}{watts * 1e6:>12.2f}  "
                         f"{cell:<22}{name}")

    maps = []
    for rail, worst in rails.items():
        path = out_dir / f"ir_{mode}_{rail}.png"
        title = f"{rail}, {mode} mode, {FACTOR:g} x workload power"
        write_map(path, title, [(drop * 1e3 * FACTOR, x, y) for drop, x, y in worst.values()], die, keepouts)
        maps.append(path.name)
    lines += ["", f"Maps              {', '.join(maps)} (drop at {FACTOR:g} times the workload power)", ""]
    (out_dir / f"ir_{mode}.rpt").write_text("\n".join(lines))
    print(f"ir_{mode}.rpt: " + ", ".join(
        f"{rail} {max(value[0] for value in worst.values()) * 1e3 * FACTOR:.2f} mV at {FACTOR:g}x"
        for rail, worst in rails.items()))


def main(arguments):
    if len(arguments) < 4 or any("=" not in entry for entry in arguments[3:]):
        raise InputError("usage: ir_reports.py DEF LIMITS OUT_DIR MODE=SIGNOFF_DIR ...")
    def_path, limits_path, out_dir = arguments[0], arguments[1], Path(arguments[2])
    try:
        limit_pct = float(tomllib.loads(read_text(limits_path))["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{limits_path} gives no limits.ir_drop_pct ({error!r})")
    die, keepouts = read_floorplan(def_path)
    # The database beside the DEF, whose sign-off the reports must come from
    database = str(Path(def_path).with_suffix(".odb"))
    out_dir.mkdir(parents=True, exist_ok=True)
    for entry in arguments[3:]:
        mode, directory = entry.split("=", 1)
        write_report(out_dir, mode, Path(directory), database, die, keepouts, limit_pct)


try:
    main(sys.argv[1:])
except InputError as error:
    print(f"Error: {error}")
    sys.exit(1)
