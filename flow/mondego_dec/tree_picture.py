# ==============================================================================
# tree_picture.py : clock tree cells by level over the die
# ==============================================================================

# klayout -b -r tree_picture.py -rd design=X.def -rd lefs="A.lef B.lef" -rd tree=X.txt
#         -rd out=X.png [-rd mode=tree|layout] [-rd clock=dsp_clk] [-rd title=TEXT]
#         [-rd width=1200] [-rd oversampling=N]

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Unit colours as in units.py
UNITS = [
    ("lanes[0]",            r"lanes\[0\]",                       "#1f5fbf"),
    ("lanes[1]",            r"lanes\[1\]",                       "#2ca02c"),
    ("lanes[2]",            r"lanes\[2\]",                       "#8e44ad"),
    ("FIR control",         r"u_fir_control",                    "#ff7f0e"),
    ("LMS",                 r"u_lms|u_lms_gate",                 "#d62728"),
    ("front end",           r"u_capture|u_nco|u_mixer|u_cic_[iq]", "#17becf"),
    ("combine",             r"u_fir_combine",                    "#8c564b"),
    ("ring and registers",  r"u_ring|u_registers",               "#e377c2"),
    ("clock muxes",         r"u_rate_mux|u_test_mux",            "#e6c000"),
    ("resets",              r"u_dsp_reset|u_ring_reset",         "#00ff00"),
    ("others",              None,                                "#a0a0a0"),
]
OTHERS = len(UNITS) - 1

# Level colours, root first
LEVELS = ["#000000", "#b2182b", "#e6550d", "#f0a30a", "#9acd32", "#1a9850",
          "#17becf", "#2166ac", "#6a3d9a", "#c51b7d", "#8c564b", "#606060"]

SKIPPED = re.compile(r"sky130_fd_sc_hd__(fill|tap|decap|diode)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

mode = globals().get("mode", "tree")
clock = globals().get("clock", "dsp_clk")
title = globals().get("title", "")
width = int(globals().get("width", "1200"))


# KLayout ends a script quietly and with status 0 on SystemExit with a
# message, so failures write their own line and exit with status 1.
def fail(message):
    sys.stderr.write(f"tree_picture.py: FAIL: {message}\n")
    sys.exit(1)


if mode not in ("tree", "layout"):
    fail(f"unknown mode {mode}")


# Macro sizes from the LEF files

sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# Die, components and, for the layout, net connections from the DEF

def unescape(name):
    return name.replace("\\", "")


die = []
units_per_micron = 1000
components = []
nets = []
section = None
statement = None
with open(design) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            if section == "NETS" and mode == "tree":
                break
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((unescape(words[1]), words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "NETS":
            if words[0] == "-":
                statement = {"pins": [], "open": True}
                nets.append(statement)
                words = words[2:]
            if statement is None or not statement["open"]:
                continue
            text = " ".join(words)
            head, plus, _ = text.partition("+")
            statement["pins"] += [unescape(instance) for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                  if instance != "PIN"]
            if plus or text.endswith(";"):
                statement["open"] = False

if not die or not components:
    fail(f"no die area or components in {design}")


# Tree cells of the chosen clock from the dump of tree_dump.tcl

tree_cells = {}
with open(tree) as dump:
    for number, line in enumerate(dump, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 12:
            fail(f"{tree} line {number} has {len(words)} fields, not 12")
        if words[0] != clock:
            continue
        name = unescape(words[2])
        sink_x, sink_y = (None, None) if words[10] == "-" else (float(words[10]), float(words[11]))
        tree_cells[name] = {"level": int(words[1]), "master": words[3],
                            "x": float(words[4]), "y": float(words[5]),
                            "driver": unescape(words[6]), "sinks": int(words[7]) + int(words[8]),
                            "sink_x": sink_x, "sink_y": sink_y}

if not tree_cells:
    fail(f"no {clock} cells in {tree}")
placed = {name for name, *_ in components}
for name, cell in tree_cells.items():
    if cell["level"] > 0 and name not in placed:
        fail(f"{name} of {tree} is not in {design}")
    if cell["level"] > 0 and cell["driver"] not in tree_cells:
        fail(f"driver {cell['driver']} of {name} is not in {tree}")


# Units from the hierarchy prefix, then from the neighbours of flow buffers

def prefix_unit(name):
    top = name.split("/")[0].split(".")[0]
    for index, (_, pattern, _) in enumerate(UNITS[:OTHERS]):
        if re.fullmatch(pattern, top):
            return index
    return None


cells = {}
srams = []
for name, master, x, y, orient in components:
    if master == SRAM:
        srams.append((master, x, y, orient))
    elif mode == "layout" and not SKIPPED.match(master):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        cells[name] = {"master": master, "x": x, "y": y, "orient": orient, "unit": prefix_unit(name)}

neighbours = defaultdict(list)
for net in nets:
    members = [instance for instance in net["pins"] if instance in cells]
    for instance in members:
        if cells[instance]["unit"] is None:
            neighbours[instance] += [member for member in members if member != instance]

for _ in range(8):
    found = {}
    for name, others in neighbours.items():
        if cells[name]["unit"] is None:
            votes = Counter(cells[other]["unit"] for other in others if cells[other]["unit"] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    for name, unit in found.items():
        cells[name]["unit"] = unit

for cell in cells.values():
    if cell["unit"] is None:
        cell["unit"] = OTHERS


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("tree")
unit_layers = [layout.layer(100 + index, 0) for index in range(len(UNITS))]
sram_layer = layout.layer(201, 0)
die_layer = layout.layer(202, 0)
text_layer = layout.layer(203, 0)
stub_layer = layout.layer(204, 0)
line_layers = [layout.layer(300 + index, 0) for index in range(len(LEVELS))]
marker_layers = [layout.layer(400 + index, 0) for index in range(len(LEVELS))]
gate_layer = layout.layer(500, 0)


def footprint(master, x, y, orient):
    width, height = (round(size * units_per_micron) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def point(x, y):
    return db.Point(round(x * units_per_micron), round(y * units_per_micron))


def colour_index(level):
    return min(level, len(LEVELS) - 1)


counts = Counter()
for cell in cells.values():
    top.shapes(unit_layers[cell["unit"]]).insert(footprint(cell["master"], cell["x"], cell["y"], cell["orient"]))
    counts[cell["unit"]] += 1

for master, x, y, orient in srams:
    top.shapes(sram_layer).insert(footprint(master, x, y, orient))

top.shapes(die_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))

# Flight lines and sink stubs in the tree picture only
if mode == "tree":
    for cell in tree_cells.values():
        here = point(cell["x"], cell["y"])
        if cell["level"] > 0:
            driver = tree_cells[cell["driver"]]
            top.shapes(line_layers[colour_index(cell["level"])]).insert(
                db.Edge(point(driver["x"], driver["y"]), here))
        if cell["sink_x"] is not None:
            top.shapes(stub_layer).insert(db.Edge(here, point(cell["sink_x"], cell["sink_y"])))

# Upper levels get larger markers, so that the few cells near the root stay
# visible among the many leaves
levels = Counter(cell["level"] for cell in tree_cells.values())
deepest = max(levels)
smallest = 4.0 if mode == "tree" else 6.0
gates = 0
for cell in tree_cells.values():
    half = round(smallest * (1 + (deepest - cell["level"]) / max(deepest, 1)) * units_per_micron)
    centre = point(cell["x"], cell["y"])
    top.shapes(marker_layers[colour_index(cell["level"])]).insert(
        db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    if CLOCK_GATE.match(cell["master"]):
        reach = 2 * half + 4 * units_per_micron
        top.shapes(gate_layer).insert(db.Polygon([centre + db.Vector(dx, dy) for dx, dy in
                                                  ((reach, 0), (0, reach), (-reach, 0), (0, -reach))]))
        gates += 1


# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# Lower right corner of the die's bounding box, in the view's own font
outline = db.Polygon([db.Point(x, y) for x, y in die]).bbox()
pixel = max(outline.width(), outline.height()) / width
swatch = round(11 * pixel)
line_pitch = round(17 * pixel)
column = round(250 * pixel)


def label(text, x, y):
    shape = db.Text(text, x, y)
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


root = min(tree_cells, key=lambda name: tree_cells[name]["level"])
sinks = sum(cell["sinks"] for cell in tree_cells.values())
level_entries = [(marker_layers[colour_index(level)],
                  f"root {root}" if level == 0 else f"level {level} ({levels[level]})")
                 for level in sorted(levels)]
level_entries.append((gate_layer, f"clock gate ({gates})"))
if mode == "tree":
    level_entries.append((stub_layer, f"to sink pin centre ({sinks:,} sinks)"))
level_entries.append((sram_layer, f"SRAM ({len(srams)})"))
columns = [level_entries]
if mode == "layout":
    columns.insert(0, [(unit_layers[index], f"{name} ({counts[index]:,})") for index, (name, _, _) in enumerate(UNITS)])

rows = max(len(entries) for entries in columns) + 1
left = outline.right - round(20 * pixel) - column * len(columns)
bottom = outline.bottom + round(20 * pixel)
if title:
    label(title, left, bottom + line_pitch * rows + round(1.8 * line_pitch))
for offset, entries in enumerate(columns):
    row = bottom + line_pitch * rows
    for layer, text in entries:
        x = left + offset * column
        if layer == stub_layer:
            top.shapes(layer).insert(db.Edge(x, row + swatch // 2, x + swatch, row + swatch // 2))
        elif layer == gate_layer:
            middle = db.Point(x + swatch // 2, row + swatch // 2)
            top.shapes(layer).insert(db.Polygon([middle + db.Vector(dx, dy) for dx, dy in
                                                 ((swatch // 2, 0), (0, swatch // 2), (-swatch // 2, 0), (0, -swatch // 2))]))
        else:
            top.shapes(layer).insert(db.Box(x, row, x + swatch, row + swatch))
        label(text, x + 2 * swatch, row + swatch // 2)
        row -= line_pitch
label(f"tree_picture.py, {clock}, {len(tree_cells) - 1} cells", left, bottom + line_pitch)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "tree"
view.clear_layers()


def style(layer, color, pattern, width=1, frame=None):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int((frame or color)[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Units are paled in the layout picture, so that the level markers stand
# out from cells of a similar colour. Later layers are drawn over earlier ones.
def pale(color):
    return "#" + "".join(f"{(int(color[index:index + 2], 16) + 2 * 255) // 3:02x}" for index in (1, 3, 5))


for layer, (_, _, color) in zip(unit_layers, UNITS):
    style(layer, pale(color), 0)
if mode == "tree":
    style(sram_layer, "#d0d0d0", 0, 1, "#a0a0a0")
else:
    style(sram_layer, "#404040", 1, 2)
style(die_layer, "#000000", 1, 2)
style(stub_layer, "#909090", 1)
for layer, color in zip(line_layers, LEVELS):
    style(layer, color, 1)
for layer, color in zip(marker_layers, LEVELS):
    style(layer, color, 0, 1 if mode == "tree" else 2, "#000000")
style(gate_layer, "#000000", 1, 2)
style(text_layer, "#000000", 0)

view.max_hier()
view.zoom_fit()
height = round(width * outline.height() / outline.width())
view.save_image_with_options(out, width, height, 0, int(globals().get("oversampling", "2")), 0, db.DBox(), False)
print(f"tree_picture.py: {clock}, {len(tree_cells) - 1} cells, levels "
      + " ".join(f"{level}:{levels[level]}" for level in sorted(levels) if level) + f", {mode} -> {out}")
