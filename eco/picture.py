# Picture of one change's touched nets over the cells around them, from the ECO's final DEF
# Usage: picture.py FINAL.def NETS.tcl FAULT_NETS.tcl RX_RESET_NETS.tcl CHANGE PICTURE.png LEF...
# CHANGE is 1.1 (compares only while running), 1.2 (the FIFO error's clear) or 1.3 (the receive
# reset's loads).

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, nets_path, fault_path, rx_reset_path, change, picture = sys.argv[1:7]
lef_paths = sys.argv[7:]
text = open(def_path).read()

# Nets of the change
found = dict(re.findall(r"^set (\w+) \{(\S+)\}", open(nets_path).read(), re.M))
found.update(re.findall(r"^set (\w+) \{(\S+)\}", open(fault_path).read(), re.M))
if change == "1.1":
    touched = [
        (found["compare_net"], "compare net, from the spare NAND2", 0xff3030),
        (found["tap_net"], "copy of running, into the NAND2", 0x30ff30),
        ("eco_failing_n", "compare gate into the spare inverter", 0x40a0ff),
        ("eco_failing", "spare inverter into the NAND2", 0xffff00),
    ]
elif change == "1.2":
    mux = re.search(r"^\s*-\s+eco_error_clear\b[^;]*?\(\s*(spare_\d+_mux)\s+X\s*\)", text, re.M)
    if mux is None:
        sys.exit("Error: eco_error_clear has no spare mux as driver")
    select = re.search(r"^\s*-\s+(\S+)[^;]*?\(\s*%s\s+S\s*\)" % mux.group(1), text, re.M)
    if select is None:
        sys.exit("Error: no net on the select of " + mux.group(1))
    touched = [
        (found["clear_net"], "clear into the spare mux", 0xff3030),
        (select.group(1), "FIFO fault or its complement, into the mux select", 0x30ff30),
        ("eco_error_clear", "spare mux into the clear register", 0xffff00),
    ]
elif change == "1.3":
    rx_reset = open(rx_reset_path).read()
    found.update(re.findall(r"^set (\w+) \{(\S+)\}", rx_reset, re.M))
    tied = re.search(r"^set tie_high_pins \{\{(\S+) (\S+)\}", rx_reset, re.M)
    if tied is None:
        sys.exit("Error: no tied pin in " + rx_reset_path)
    tie = re.search(r"^\s*-\s+(\S+)[^;]*?\(\s*%s\s+%s\s*\)" % (re.escape(tied.group(1)), tied.group(2)), text, re.M)
    if tie is None:
        sys.exit("Error: no net on %s %s" % tied.groups())
    touched = [
        (found["reset_net"], "receive reset, now into rx_clear's gate alone", 0xff3030),
        (tie.group(1), "spare tie into the write side's former reset loads", 0x30ff30),
        (found["clear_pin_net"], "former branch to rx_clear's gate, now held high", 0xffff00),
    ]
else:
    sys.exit("Error: change %s is none of 1.1, 1.2 and 1.3" % change)

# Cell sizes
sizes = {}
for path in lef_paths:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                          re.M | re.S):
        sizes[name] = (float(width), float(height))

units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

# Routed segments of each touched net
segments = {}
used_spares = set()
nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for statement in nets_text.split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in [name for name, _, _ in touched]:
        continue
    for instance in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", statement):
        used_spares.add(instance)
    paths = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            last = (x, y)
            points.append(last)
        if points:
            paths.append(points)
    segments[words[1]] = paths
missing = [name for name, _, _ in touched if not segments.get(name)]
if missing:
    sys.exit("Error: no routed segments for " + ", ".join(missing))

# View: the nets with a margin of 30 um
xs = [x for paths in segments.values() for points in paths for x, _ in points]
ys = [y for paths in segments.values() for points in paths for _, y in points]
area = db.DBox(min(xs) - 30, min(ys) - 30, max(xs) + 30, max(ys) + 30)
if area.width() < area.height() / 2:
    area = area.enlarged(db.DVector((area.height() / 2 - area.width()) / 2, 0))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
net_layers = [layout.layer(10 + index, 0) for index in range(len(touched))]

# Cells in the view; the spares that the change uses stand out
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for statement in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
    if match is None:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if not box.overlaps(area):
        continue
    top.shapes(spare_layer if name in used_spares else cell_layer).insert(box)
for index, (name, label, color) in enumerate(touched):
    for points in segments[name]:
        if len(points) == 1:
            x, y = points[0]
            top.shapes(net_layers[index]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
        else:
            top.shapes(net_layers[index]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.8))

# Legend below the view
step = min(area.height() / 12, area.width() / 8)
y = area.bottom - step
for index, (name, label, color) in enumerate(touched):
    top.shapes(net_layers[index]).insert(db.DBox(area.left, y - 0.6 * step, area.left + 0.6 * step, y))
    top.shapes(text_layer).insert(db.DText("%s: %s" % (name, label), area.left + step, y - 0.3 * step))
    y -= step

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(step / 2.5))
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern):
    properties = lay.LayerProperties()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


add_layer(cell_layer, 0x202020, 0x505050, 1)
add_layer(spare_layer, 0xc0c0c0, 0xffffff, 0)
for index, (name, label, color) in enumerate(touched):
    add_layer(net_layers[index], color, color, 0)
add_layer(text_layer, 0xffffff, 0xffffff, 1)
view.max_hier()
view.zoom_box(db.DBox(area.left, y, area.right, area.top))
view.save_image(picture, 960, int(960 * (area.top - y) / area.width()))
print("Touched nets in %.0f x %.0f um around (%.0f, %.0f) um" % (area.width(), area.height(),
                                                                 area.center().x, area.center().y))
