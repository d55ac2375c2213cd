# ==============================================================================
# units.py : placed or routed cells coloured by unit
# ==============================================================================

# klayout -b -r units.py -rd design=X.def -rd lefs="A.lef B.lef" -rd out=X.png
#         [-rd title=TEXT] [-rd by_net=0] [-rd oversampling=N]

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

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

SKIPPED = re.compile(r"sky130_fd_sc_hd__(fill|tap|decap|diode)")


# KLayout ends a script quietly and with status 0 on SystemExit with a
# message, so failures write their own line and exit with status 1.
def fail(message):
    sys.stderr.write(f"units.py: FAIL: {message}\n")
    sys.exit(1)


CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

title = globals().get("title", "")
by_net = globals().get("by_net", "1") == "1"


# Macro sizes and output pins from the LEF files

sizes = {}
outputs = defaultdict(set)
for path in lefs.split():
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# Die, components and net connections from the DEF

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
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((unescape(words[1]), words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "NETS":
            if words[0] == "-":
                statement = {"pins": [], "clock": False, "open": True}
                nets.append(statement)
                words = words[2:]
            if statement is None or not statement["open"]:
                continue
            text = " ".join(words)
            head, plus, tail = text.partition("+")
            statement["pins"] += [(unescape(instance), pin)
                                  for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"]
            if plus:
                statement["clock"] = "USE CLOCK" in "+" + tail
                statement["open"] = False
            if text.endswith(";"):
                statement["open"] = False

if not die or not components:
    fail(f"no die area or components in {design}")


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
    elif not SKIPPED.match(master):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        cells[name] = {"master": master, "x": x, "y": y, "orient": orient, "unit": prefix_unit(name), "clock": False}

neighbours = defaultdict(list)
for net in nets:
    members = [instance for instance, _ in net["pins"] if instance in cells]
    for instance, pin in net["pins"]:
        cell = cells.get(instance)
        if cell is None:
            continue
        if net["clock"] and pin in outputs[cell["master"]]:
            cell["clock"] = True
        if cell["unit"] is None:
            neighbours[instance] += [member for member in members if member != instance]

# A buffer between two flow buffers takes its unit a pass later
flow_buffers = len(neighbours)
for _ in range(8 if by_net else 0):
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

for name, cell in cells.items():
    if CLOCK_GATE.match(cell["master"]) or name.startswith("clkload"):
        cell["clock"] = True
    if cell["unit"] is None:
        cell["unit"] = OTHERS


# Layout with one layer for each unit

layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
unit_layers = [layout.layer(100 + index, 0) for index in range(len(UNITS))]
clock_layer = layout.layer(200, 0)
sram_layer = layout.layer(201, 0)
die_layer = layout.layer(202, 0)
text_layer = layout.layer(203, 0)


def footprint(master, x, y, orient):
    width, height = (round(size * units_per_micron) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


counts = Counter()
clock_count = 0
marker = 5 * units_per_micron
for cell in cells.values():
    box = footprint(cell["master"], cell["x"], cell["y"], cell["orient"])
    top.shapes(unit_layers[cell["unit"]]).insert(box)
    counts[cell["unit"]] += 1
    if cell["clock"]:
        centre = box.center()
        top.shapes(clock_layer).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
        clock_count += 1

for master, x, y, orient in srams:
    top.shapes(sram_layer).insert(footprint(master, x, y, orient))

top.shapes(die_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))


# Legend in the lower right corner of the die's bounding box, drawn in the
# view's own font so that it stays legible at any die size

outline = db.Polygon([db.Point(x, y) for x, y in die]).bbox()
pixel = max(outline.width(), outline.height()) / 800
swatch = round(10 * pixel)
line_pitch = round(17 * pixel)
left = outline.right - round(280 * pixel)
entries = [(unit_layers[index], f"{label} ({counts[index]:,})") for index, (label, _, _) in enumerate(UNITS)]
entries.append((clock_layer, f"clock tree cells ({clock_count:,})"))
entries.append((sram_layer, f"SRAM ({len(srams)})"))
if by_net:
    entries.append((None, f"{flow_buffers - counts[OTHERS]:,} flow buffers by their nets"))
entries.append((None, "units.py, cells only"))
row = outline.bottom + round(20 * pixel) + line_pitch * len(entries)


def label(text, x, y):
    shape = db.Text(text, x, y)
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


if title:
    label(title, left, row + line_pitch + swatch // 2)
for layer, text in entries:
    if layer is not None:
        top.shapes(layer).insert(db.Box(left, row, left + swatch, row + swatch))
    label(text, left + 2 * swatch, row + swatch // 2)
    row -= line_pitch


# Picture

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"
view.clear_layers()


def style(layer, color, pattern, width=1):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for layer, (_, _, color) in zip(unit_layers, UNITS):
    style(layer, color, 0)
style(sram_layer, "#404040", 1, 2)
style(die_layer, "#000000", 1, 2)
style(clock_layer, "#000000", 0)
style(text_layer, "#000000", 0)

view.max_hier()
view.zoom_fit()
view.save_image_with_options(out, 800, 800, 0, int(globals().get("oversampling", "2")), 0, db.DBox(), False)
print(f"units.py: {len(cells)} cells, {clock_count} clock tree cells, {counts[OTHERS]} others, {len(srams)} SRAMs -> {out}")
