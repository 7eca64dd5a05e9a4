# Floorplan picture of the final layout for the README (klayout -zz -r)
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print("picture: " + message, file=sys.stderr)
    sys.exit(1)


flow_dir = os.environ.get("FLOW_DIR", "build/flow")
def_path = os.environ.get("PICTURE_DEF", os.path.join(flow_dir, "final.def"))
image_path = os.environ.get("PICTURE_PNG", os.path.join(flow_dir, "layout.png"))
congestion_path = os.environ.get("PICTURE_CONGESTION")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
if not os.path.isfile(def_path):
    fail("missing " + def_path)

# Cell sizes and output pins from the kit
sizes = {}
outputs = collections.defaultdict(set)
for lef_path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
    master = None
    pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
if not sizes:
    fail("no cell sizes in " + lef_dir)

# Final DEF: instances, pins, M7 bands and connectivity
die = None
dbu_per_um = None
instances = {}
pins = []
bands = []
nets = []
connection = re.compile(r"\( (\S+) (\S+) \)")
section = None
pin_name = None
with open(def_path) as def_file:
    for line in def_file:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_um = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                words = text.split()
                die = db.DBox(*(float(words[place]) / dbu_per_um for place in (2, 3, 6, 7)))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("BLOCKAGES "):
                section = "blockages"
            elif text.startswith("NETS "):
                section = "nets"
                net = None
                reading = False
            continue
        if text.startswith("END "):
            section = None
            continue

        if section == "components":
            if not text.startswith("- "):
                continue
            words = text.split()
            if words[2].startswith("FILLER"):
                continue
            place = words.index("(")
            name = words[1].replace("\\", "")
            instances[name] = [words[2], int(words[place + 1]), int(words[place + 2]), None]

        elif section == "pins":
            if text.startswith("- "):
                pin_name = text.split()[1]
            elif "PLACED" in text or "FIXED" in text:
                words = text.split()
                place = words.index("(")
                pins.append((pin_name, int(words[place + 1]), int(words[place + 2])))

        elif section == "blockages":
            words = text.split()
            if words[:3] == ["-", "LAYER", "M7"]:
                bands.append((int(words[5]), int(words[9])))

        elif section == "nets":
            if text.startswith("- "):
                net = []
                nets.append(net)
                reading = True
            elif text.startswith("+") or text.startswith("NEW"):
                reading = False
            if reading:
                for match in connection.finditer(text):
                    net.append((match.group(1).replace("\\", ""), match.group(2)))
                if "+" in text or ";" in text:
                    reading = False

if die is None or dbu_per_um is None or not instances or not pins or not nets:
    fail(def_path + " lacks its die area, components, pins or nets")
if not bands:
    fail(def_path + " has no M7 blockages, so the reserved bands cannot be drawn")
missing = sorted({master for master, *_ in instances.values() if master not in sizes})
if missing:
    fail("no LEF size for " + ", ".join(missing[:5]))

# Units by instance name
# Synthesis keeps hierarchical names only on registers and macros. Every other cell takes the
# units of the registers and macros that its outputs reach, and a cell that reaches only ports
# takes the unit of its drivers. Scan and clock pins are not followed, because the chains and
# the tree cross every unit.
units = [
    ("even bank pipelines", r"u_vbm\.g_bank\[\d*[02468]\]\.", "#ee7f7f"),
    ("odd bank pipelines", r"u_vbm\.g_bank\[\d*[13579]\]\.", "#f6b9b9"),
    ("bitmap front end", r"u_vbm\.", "#c03a3a"),
    ("gather extractor", r"u_gather\.", "#f2b540"),
    ("fold channels", r"u_fold\.g_chan\[\d+\]\.", "#4f9de0"),
    ("fold scheduler", r"u_fold\.", "#1f4f9a"),
    ("program queues", r"g_progq\[\d+\]\.", "#58b868"),
    ("age list", r"u_age\.", "#9b59c0"),
    ("map queue", r"u_mapq\.", "#e070c0"),
    ("allocator", r"u_alloc\.", "#2aa8a0"),
    ("registers, ring node", r"u_(regs|ring)\.", "#8a6a3a"),
    ("BIST controller", r"u_bist\.", "#606060"),
    ("clock tree", r"clkbuf", "#101010"),
]
unit_patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(units)]
other = len(units)
no_cell = ("TAPCELL", "FILLER", "DECAP")

spare_groups = collections.defaultdict(list)
for name, record in instances.items():
    if record[0].startswith(no_cell):
        record[3] = -1
        continue
    group = re.match(r"spare_(g\d+)_", name)
    if group:
        spare_groups[group.group(1)].append(record)
        record[3] = -1
        continue
    for index, pattern in unit_patterns:
        if pattern.match(name):
            record[3] = index
            break

skipped_pins = {"SI", "SE", "CLK"}
loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
for net in nets:
    source = [name for name, pin in net if name in instances and pin in outputs[instances[name][0]]]
    sinks = [name for name, pin in net if name in instances and pin not in skipped_pins
             and pin not in outputs[instances[name][0]]]
    for name in source:
        loads[name].extend(sinks)
    for name in sinks:
        drivers[name].extend(source)

sys.setrecursionlimit(20000)
cones = {}


def cone(name):
    if name in cones:
        return cones[name]
    cones[name] = {}
    votes = collections.Counter()
    for load in loads[name]:
        index = instances[load][3]
        if index is None:
            for unit, share in cone(load).items():
                votes[unit] += share
        elif index >= 0:
            votes[index] += 1.0
    total = sum(votes.values())
    cones[name] = {unit: share / total for unit, share in votes.items()} if total else {}
    return cones[name]


open_cells = [name for name, record in instances.items() if record[3] is None]
decided = {}
for name in open_cells:
    votes = cone(name)
    if votes:
        decided[name] = max(votes, key=votes.get)
for name, index in decided.items():
    instances[name][3] = index
open_cells = [name for name in open_cells if name not in decided]

while open_cells:
    decided = {}
    for name in open_cells:
        votes = collections.Counter(instances[driver][3] for driver in drivers[name]
                                    if instances[driver][3] is not None and instances[driver][3] >= 0)
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    for name, index in decided.items():
        instances[name][3] = index
    open_cells = [name for name in open_cells if name not in decided]
for name in open_cells:
    instances[name][3] = other

# Macros by group
macros = []
for name, (master, x, y, _) in instances.items():
    if not master.startswith("fake"):
        continue
    width, height = sizes[master]
    box = db.DBox(x / dbu_per_um, y / dbu_per_um, x / dbu_per_um + width, y / dbu_per_um + height)
    number = re.search(r"\[(\d+)\]", name)
    if name.startswith("u_vbm."):
        label = "bank " + number.group(1)
    elif name.startswith("g_progq"):
        label = "prog q " + number.group(1)
    elif name.startswith("u_fold."):
        label = "in-flight " + number.group(1)
    elif name.startswith("u_age."):
        label = "age list"
    elif name.startswith("u_mapq."):
        label = "map queue"
    else:
        label = name
    macros.append((label, box))
# Eight banks, or four in the wide derivative, and the ten other memories
banks = sum(1 for label, _ in macros if label.startswith("bank "))
if banks not in (4, 8) or len(macros) != banks + 10:
    fail("expected 18 or 14 macros in " + def_path + ", found %d with %d banks" % (len(macros), banks))

# Cell area by unit on a grid
# Cells are counted on a 1.35 um grid (five rows) and each square takes the colour of the unit
# with the most cell area in it, which reads better at 800 px than single cells. Squares under
# 12% cell area stay blank, so the white space of the placement still shows.
grid = 1.35
area = collections.defaultdict(lambda: [0.0] * (len(units) + 1))
for master, x, y, index in instances.values():
    if index < 0 or master.startswith("fake"):
        continue
    width, height = sizes[master]
    centre_x = x / dbu_per_um + width / 2
    centre_y = y / dbu_per_um + height / 2
    area[(int(centre_x // grid), int(centre_y // grid))][index] += width * height

# Drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("scf_floorplan")
generator = db.TextGenerator.default_generator()


def layer(number):
    return layout.layer(number, 0)


def write(text, x, y, height, target, rotate=False, centre=True):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
    box = region.bbox()
    dx = int(round(x / layout.dbu)) - (box.center().x if centre else box.left)
    dy = int(round(y / layout.dbu)) - box.center().y
    top.shapes(layer(target)).insert(region.moved(dx, dy))


def add_box(target, box):
    top.shapes(layer(target)).insert(box)


die_layer, band_layer, macro_layer, pin_layer, scan_pin_layer, text_layer, spare_layer, congestion_layer = range(1, 9)
unit_layer = 10

# M7 bands, drawn under everything and a little past the die
for x1, x2 in bands:
    add_box(band_layer, db.DBox(x1 / dbu_per_um, die.bottom - 3, x2 / dbu_per_um, die.top + 3))

add_box(die_layer, die)

for (column, row), unit_area in area.items():
    if sum(unit_area) < 0.12 * grid * grid:
        continue
    index = max(range(len(unit_area)), key=lambda position: unit_area[position])
    add_box(unit_layer + index, db.DBox(column * grid, row * grid, (column + 1) * grid, (row + 1) * grid))

# Spare groups as marks of a fixed size, since a group is too small to show at 800 px
for records in spare_groups.values():
    left = min(x for _, x, _, _ in records) / dbu_per_um
    right = max(x / dbu_per_um + sizes[master][0] for master, x, _, _ in records)
    middle_y = sum(y / dbu_per_um + sizes[master][1] / 2 for master, _, y, _ in records) / len(records)
    middle_x = (left + right) / 2
    add_box(spare_layer, db.DBox(middle_x - 1.6, middle_y - 1.6, middle_x + 1.6, middle_y + 1.6))

# Congested gcells of a global route report, as marks of a fixed size over the cells
congested = 0
if congestion_path:
    if not os.path.isfile(congestion_path):
        fail("missing " + congestion_path)
    with open(congestion_path) as report:
        for line in report:
            match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
            if not match:
                continue
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            add_box(congestion_layer, db.DBox(middle_x - 1.2, middle_y - 1.2, middle_x + 1.2, middle_y + 1.2))
            congested += 1

# Macro names as large as the macro allows, up to 5 um
for label, box in macros:
    add_box(macro_layer, box)
    unit_length = generator.text(label, layout.dbu, 1 / generator.dheight()).bbox().width() * layout.dbu
    flat = min(5.0, 0.6 * box.height(), (box.width() - 3) / unit_length)
    upright = min(5.0, 0.6 * box.width(), (box.height() - 3) / unit_length)
    write(label, box.center().x, box.center().y, max(flat, upright), text_layer, rotate=upright > flat)

# Pins by interface, as ticks outside the die edge
# Labels of groups whose pins interleave (host and invalidation) are moved outward into a second
# lane instead of being written over each other.
interfaces = [
    ("host", r"host_"), ("inv", r"inv_"), ("map", r"map_"),
    ("ch0", r"ch0_"), ("ch1", r"ch1_"), ("ch2", r"ch2_"), ("ch3", r"ch3_"),
    ("clk", r"clk$"), ("ring and test", r"(ring_|rst_n|scan_en|test_mode)"),
    ("scan", r"scan_(in|out)"),
]
positions = collections.defaultdict(list)
tick = 2.5
for name, x, y in pins:
    group = next((label for label, pattern in interfaces if re.match(pattern, name)), None)
    if group is None:
        continue
    x /= dbu_per_um
    y /= dbu_per_um
    target = scan_pin_layer if group == "scan" else pin_layer
    if x < die.left + 1:
        side, mark = "west", db.DBox(die.left - tick, y - 0.15, die.left, y + 0.15)
    elif x > die.right - 1:
        side, mark = "east", db.DBox(die.right, y - 0.15, die.right + tick, y + 0.15)
    else:
        side, mark = "north", db.DBox(x - 0.15, die.top, x + 0.15, die.top + tick)
    add_box(target, mark)
    positions[(side, group)].append(y if side in ("west", "east") else x)

label_height = 3.6
lane_ends = collections.defaultdict(lambda: -1e9)
for (side, group), values in sorted(positions.items(), key=lambda item: sorted(item[1])[len(item[1]) // 2]):
    if group == "scan":
        continue
    middle = sorted(values)[len(values) // 2]
    length = generator.text(group, layout.dbu, label_height / generator.dheight()).bbox().width() * layout.dbu
    lane = 0
    while lane_ends[(side, lane)] > middle - length / 2 - 2:
        lane += 1
    lane_ends[(side, lane)] = middle + length / 2
    offset = tick + 3 + lane * (label_height + 1.5)
    if side == "west":
        write(group, die.left - offset, middle, label_height, text_layer, rotate=True)
    elif side == "east":
        write(group, die.right + offset, middle, label_height, text_layer, rotate=True)
    else:
        write(group, middle, die.top + offset, label_height, text_layer)

# Legend and caption under the die
entries = [(label, unit_layer + index) for index, (label, _, _) in enumerate(units)]
entries += [("other logic", unit_layer + other), ("SRAM macro", macro_layer),
            ("M7 band kept for the top", band_layer), ("scan in and out pins", scan_pin_layer)]
if spare_groups:
    entries.append(("spare cell group", spare_layer))
if congestion_path:
    entries.append(("congested gcell, global route", congestion_layer))
columns = 4
entry_width = die.width() / columns
legend_top = die.bottom - 8
for position, (label, target) in enumerate(entries):
    x = die.left + position % columns * entry_width
    y = legend_top - position // columns * 6
    add_box(target, db.DBox(x, y - 2, x + 4, y + 2))
    write(label, x + 6, y, label_height, text_layer, centre=False)
caption_y = legend_top - (len(entries) + columns - 1) // columns * 6 - 2
caption = "scf, %s, die %.2f x %.2f um" % (os.path.normpath(def_path), die.width(), die.height())
write(caption, die.left, caption_y, label_height, text_layer, centre=False)

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index_in_view = view.show_layout(layout, False)
view.clear_layers()


def show(target, fill, frame, pattern=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (target, index_in_view + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Later entries are painted over earlier ones.
show(band_layer, "#d8e4f6", "#d8e4f6")
show(die_layer, "#ffffff", "#000000", pattern=1, width=2)
show(unit_layer + other, "#b8b8b8", "#b8b8b8")
for index, (_, _, colour) in enumerate(units):
    show(unit_layer + index, colour, colour)
show(macro_layer, "#d8d8d8", "#202020", width=2)
show(scan_pin_layer, "#a0a0a0", "#a0a0a0")
show(spare_layer, "#39ff14", "#000000", width=1)
show(congestion_layer, "#ff0000", "#800000", width=1)
show(pin_layer, "#303030", "#303030")
show(text_layer, "#000000", "#000000")

view.max_hier()
canvas = top.dbbox().enlarged(3, 3)
width = 800
height = int(round(width * canvas.height() / canvas.width()))
if os.path.exists(image_path):
    os.remove(image_path)
view.save_image_with_options(image_path, width, height, 0, 2, 0, canvas, False)
if not os.path.isfile(image_path) or not os.path.getsize(image_path):
    fail("no image written to " + image_path)
print("picture: %s from %s, %d x %d px, %d cells in %d units, %d left to other logic"
      % (image_path, os.path.abspath(def_path), width, height,
         sum(1 for record in instances.values() if record[3] >= 0), len(units), len(open_cells))
      + (", %d congested gcells from %s" % (congested, congestion_path) if congestion_path else ""))
