import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--kit-lefs", required=True)
parser.add_argument("--stream-map", required=True)
parser.add_argument("--pin-order-slice", type=int, default=256)
arguments = parser.parse_args()

# every coordinate in nm
signal_layers = ["M%d" % level for level in range(1, 8)]
grid_layers = ["M8", "M9", "V7", "V8", "V9"]
pin_plan = [
    (r"^fab_", "north", "M5"),
    (r"^(mc_|clk$|rst_n$)", "south", "M5"),
    (r"^apb_", "west", "M4"),
    (r"^scan_", "east", "M4"),
    (r"^(VDD|VSS)$", "supply", "M7"),
]
failures = []


def fail(text):
    failures.append(text)
    print("abstract match: FAIL " + text)


def stop(text):
    print("abstract match: FAIL " + text)
    sys.exit(1)


def um(value):
    return "%.3f" % (value / 1000.0)


def box_text(layer, box):
    return "%s (%s %s %s %s)" % (layer, um(box[0]), um(box[1]), um(box[2]), um(box[3]))


def tokens_of(path, last_line=None):
    lines = []
    try:
        with open(path) as file:
            for line in file:
                lines.append(line)
                if last_line and line.startswith(last_line):
                    break
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    text = "".join(lines)
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[^\s;()]+|;|\(|\)', text)


def nm(word, scale):
    return int(round(float(word) * scale))


# the abstract: size, pins and obstructions
def read_lef(path):
    words = tokens_of(path)
    macro = None
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            end = words.index("END", position)
            position = end + 2
        elif word == "MACRO":
            if macro is not None:
                stop("%s holds more than one macro" % path)
            macro = {"name": words[position + 1], "pins": {}, "obstructions": {}, "origin": (0, 0)}
            position += 2
            position = read_macro(words, position, macro, path)
        elif word == "END" and position + 1 < len(words) and words[position + 1] == "LIBRARY":
            position += 2
        else:
            stop("unread statement '%s' in %s" % (" ".join(words[position:position + 4]), path))
    if macro is None:
        stop("no macro in %s" % path)
    return macro


def read_geometry(words, position, shapes, path):
    layer = None
    while True:
        word = words[position]
        if word == "END":
            return position + 1
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        if found[0] == "LAYER":
            layer = found[1]
        elif found[0] == "RECT":
            numbers = found[3:] if found[1] == "MASK" else found[1:]
            if layer is None or len(numbers) != 4:
                stop("unread rectangle '%s' in %s" % (" ".join(found), path))
            x1, y1, x2, y2 = (nm(value, 1000) for value in numbers)
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            stop("unread geometry '%s' in %s" % (" ".join(found), path))


def read_macro(words, position, macro, path):
    while True:
        word = words[position]
        if word == "END":
            if words[position + 1] != macro["name"]:
                stop("macro %s ends as %s in %s" % (macro["name"], words[position + 1], path))
            return position + 2
        if word == "PIN":
            name = words[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            position += 2
            while words[position] != "END":
                if words[position] == "PORT":
                    position = read_geometry(words, position + 1, pin["shapes"], path)
                    continue
                end = words.index(";", position)
                found = words[position:end]
                position = end + 1
                if found[0] == "DIRECTION":
                    pin["direction"] = found[1]
                elif found[0] == "USE":
                    pin["use"] = found[1]
                elif found[0] == "SHAPE" or found[0].startswith("ANTENNA"):
                    pass
                else:
                    stop("unread pin statement '%s' in %s" % (" ".join(found), path))
            if words[position + 1] != name:
                stop("pin %s ends as %s in %s" % (name, words[position + 1], path))
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position = read_geometry(words, position + 1, macro["obstructions"], path)
        else:
            end = words.index(";", position)
            found = words[position:end]
            position = end + 1
            if found[0] == "CLASS":
                macro["class"] = " ".join(found[1:])
            elif found[0] == "SIZE" and len(found) == 4 and found[2] == "BY":
                macro["size"] = (nm(found[1], 1000), nm(found[3], 1000))
            elif found[0] == "ORIGIN":
                macro["origin"] = (nm(found[1], 1000), nm(found[2], 1000))
            elif found[0] == "FOREIGN":
                macro["foreign"] = found[1]
            elif found[0] in ("SYMMETRY", "SITE", "PROPERTY"):
                pass
            else:
                stop("unread macro statement '%s' in %s" % (" ".join(found), path))


# the layout's outline and pins, from the DEF's header and pin section
def read_def_pins(path):
    words = tokens_of(path, "END PINS")
    design = {"pins": {}}
    scale = None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "DESIGN":
            design["name"] = words[position + 1]
        elif word == "UNITS" and words[position + 1] == "DISTANCE":
            scale = 1000.0 / float(words[position + 3])
        elif word == "DIEAREA":
            end = words.index(";", position)
            numbers = [value for value in words[position + 1:end] if value not in "()"]
            points = [(nm(numbers[i], scale), nm(numbers[i + 1], scale)) for i in range(0, len(numbers), 2)]
            xs = sorted({x for x, y in points})
            ys = sorted({y for x, y in points})
            if len(xs) != 2 or len(ys) != 2:
                stop("die of %s is not a rectangle" % path)
            design["die"] = (xs[0], ys[0], xs[1], ys[1])
        elif word == "PINS":
            position = read_def_pin_section(words, words.index(";", position) + 1, design, scale, path)
            break
        position += 1
    if scale is None or "die" not in design or "name" not in design:
        stop("no units, die or design name in %s" % path)
    return design


def read_def_pin_section(words, position, design, scale, path):
    # rotation in quarter turns after an optional mirror at the x axis
    orientations = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
    while words[position] != "END":
        if words[position] != "-":
            stop("unread pin entry at '%s' in %s" % (" ".join(words[position:position + 4]), path))
        name = words[position + 1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        pending = []
        position += 2
        while words[position] != ";":
            if words[position] != "+":
                stop("unread pin %s at '%s' in %s" % (name, " ".join(words[position:position + 4]), path))
            key = words[position + 1]
            position += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[position]
                position += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                pending = []
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] != "(":
                    position += 2
                numbers = [words[position + 1], words[position + 2], words[position + 5], words[position + 6]]
                position += 8
                x1, y1, x2, y2 = (nm(value, scale) for value in numbers)
                pending.append((layer, db.Box(x1, y1, x2, y2)))
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = nm(words[position + 1], scale), nm(words[position + 2], scale)
                orient = words[position + 4]
                position += 5
                if orient not in orientations:
                    stop("pin %s has orientation %s, which this check does not read" % (name, orient))
                placement = db.Trans(*orientations[orient], x, y)
                for layer, box in pending:
                    placed = box.transformed(placement)
                    pin["shapes"].setdefault(layer, []).append((placed.left, placed.bottom, placed.right, placed.top))
            else:
                stop("unread pin %s statement '+ %s' in %s" % (name, key, path))
        position += 1
        design["pins"][name] = pin
    return position + 2


macro = read_lef(arguments.lef)
design = read_def_pins(arguments.def_file)
print("abstract match: abstract %s, layout %s and %s" % (arguments.lef, arguments.def_file, arguments.gds))

# the LEF's pins and obstructions as placed at the origin
origin_x, origin_y = macro["origin"]


def placed(shapes):
    return {layer: sorted((x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y) for x1, y1, x2, y2 in boxes)
            for layer, boxes in shapes.items()}


for pin in macro["pins"].values():
    pin["shapes"] = placed(pin["shapes"])
obstructions = placed(macro["obstructions"])

# name, class and size
if macro["name"] != arguments.top or design["name"] != arguments.top:
    fail("macro %s in the LEF, design %s in the layout, expected %s" % (macro["name"], design["name"], arguments.top))
if macro.get("class") != "BLOCK":
    fail("class %s in the LEF, expected BLOCK" % macro.get("class"))
if macro.get("foreign", macro["name"]) != macro["name"]:
    fail("foreign cell %s in the LEF differs from the macro %s" % (macro["foreign"], macro["name"]))
die = design["die"]
width, height = die[2] - die[0], die[3] - die[1]
if die[0] != 0 or die[1] != 0:
    fail("die of the layout starts at (%s %s), not at the origin" % (um(die[0]), um(die[1])))
if macro.get("size") != (width, height):
    size = macro.get("size", (0, 0))
    fail("size %s x %s um in the LEF, die %s x %s um in the layout" % (um(size[0]), um(size[1]), um(width), um(height)))

# pins against the DEF: names, direction, use and every box
for name in sorted(set(macro["pins"]) - set(design["pins"])):
    fail("pin %s in the LEF only" % name)
for name in sorted(set(design["pins"]) - set(macro["pins"])):
    fail("pin %s in the layout only" % name)
for name in sorted(set(macro["pins"]) & set(design["pins"])):
    abstract, layout = macro["pins"][name], design["pins"][name]
    if abstract["direction"] != layout["direction"] or abstract["use"] != layout["use"]:
        fail("pin %s is %s %s in the LEF, %s %s in the layout" % (
            name, abstract["direction"], abstract["use"], layout["direction"], layout["use"]))
    layout_shapes = {layer: sorted(boxes) for layer, boxes in layout["shapes"].items()}
    if abstract["shapes"] != layout_shapes:
        lef_boxes = [box_text(layer, box) for layer, boxes in sorted(abstract["shapes"].items()) for box in boxes]
        def_boxes = [box_text(layer, box) for layer, boxes in sorted(layout_shapes.items()) for box in boxes]
        fail("pin %s moved: LEF %s, layout %s" % (name, ", ".join(lef_boxes[:3]), ", ".join(def_boxes[:3])))

# pin sides and layers of the pin plan
edges = {"north": lambda box: box[3] == height, "south": lambda box: box[1] == 0,
         "west": lambda box: box[0] == 0, "east": lambda box: box[2] == width, "supply": lambda box: True}
for name, pin in sorted(macro["pins"].items()):
    plan = [(side, layer) for pattern, side, layer in pin_plan if re.match(pattern, name)]
    if not plan:
        fail("pin %s has no side in the pin plan" % name)
        continue
    side, layer = plan[0]
    boxes = [(pin_layer, box) for pin_layer, found in pin["shapes"].items() for box in found]
    if not boxes:
        fail("pin %s has no shape in the LEF" % name)
    for pin_layer, box in boxes:
        if pin_layer != layer or not edges[side](box):
            fail("pin %s at %s in the LEF, planned on %s at the %s edge" % (name, box_text(pin_layer, box), layer, side))


# matched offsets: each mc_X below fab_X, bit indices rising from west to east
def centre_x(name):
    boxes = [box for found in macro["pins"][name]["shapes"].values() for box in found]
    return (boxes[0][0] + boxes[0][2]) / 2 if boxes else None


pairs = 0
for name in sorted(macro["pins"]):
    twin = "fab_" + name[3:]
    if not name.startswith("mc_") or twin not in macro["pins"]:
        continue
    pairs += 1
    if centre_x(name) != centre_x(twin):
        fail("matched pins apart in the LEF: %s at x %s um, %s at x %s um" % (
            name, um(centre_x(name)), twin, um(centre_x(twin))))
buses = {}
for name in macro["pins"]:
    found = re.match(r"^((?:fab|mc)_\w+)\[(\d+)\]$", name)
    if found:
        index = int(found.group(2))
        buses.setdefault((found.group(1), index // arguments.pin_order_slice), []).append((index, name))
for (bus, part), bits in sorted(buses.items()):
    xs = [centre_x(name) for index, name in sorted(bits)]
    if any(later <= earlier for earlier, later in zip(xs, xs[1:])):
        if sum(key[0] == bus for key in buses) == 1:
            fail("bus %s does not rise from west to east in the LEF" % bus)
        else:
            fail("bus %s bits %d to %d do not rise from west to east in the LEF" % (bus, min(bits)[0], max(bits)[0]))
if pairs == 0:
    fail("no matched pin pair mc_X and fab_X in the LEF")

# the GDS: top cell, die and pin boxes by name
gds = db.Layout()
try:
    gds.read(arguments.gds)
except RuntimeError as error:
    stop("cannot read %s: %s" % (arguments.gds, error))
scale = gds.dbu * 1000.0
gds_top = gds.cell(arguments.top)
if gds_top is None:
    fail("no cell %s in %s" % (arguments.top, arguments.gds))
else:
    gds_layers = {}
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        gds_layers[(info.layer, info.datatype)] = index

    # pin and label layers of each metal and the die area from the kit's stream map
    try:
        with open(arguments.stream_map) as file:
            text = file.read()
    except OSError as error:
        stop("cannot read %s: %s" % (arguments.stream_map, error))
    entries = re.findall(r"'(M\d)\.(PIN|LABEL) : (\d+)/(\d+)'", text)
    stream = {(layer, purpose): (int(number), int(datatype)) for layer, purpose, number, datatype in entries}
    found = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not found:
        stop("no die area layer in %s" % arguments.stream_map)
    die_layer = (int(found.group(1)), int(found.group(2)))
    metals = sorted({layer for layer, purpose in stream})
    if not all((layer, purpose) in stream for layer in signal_layers for purpose in ("PIN", "LABEL")):
        stop("no pin or label layers of M1 to M7 in %s" % arguments.stream_map)

    def gds_boxes(layer):
        index = gds_layers.get(stream[(layer, "PIN")])
        if index is None:
            return []
        found = []
        for shape in gds_top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                found.append(tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top)))
        return found

    outline = gds_layers.get(die_layer)
    gds_die = gds_top.bbox_per_layer(outline) if outline is not None else None
    if gds_die is None or gds_die.empty():
        fail("no die area on %d/%d in %s" % (*die_layer, arguments.gds))
    elif (int(round(gds_die.width() * scale)), int(round(gds_die.height() * scale))) != macro.get("size"):
        fail("die %s x %s um in the GDS, size %s x %s um in the LEF" % (
            um(gds_die.width() * scale), um(gds_die.height() * scale), um(macro["size"][0]), um(macro["size"][1])))
    for layer in metals:
        lef_boxes = sorted(box for pin in macro["pins"].values() for box in pin["shapes"].get(layer, []))
        stream_boxes = sorted(gds_boxes(layer))
        for box in sorted(set(lef_boxes) - set(stream_boxes)):
            owner = [name for name, pin in macro["pins"].items() if box in pin["shapes"].get(layer, [])]
            fail("pin %s at %s in the LEF has no pin shape there in the GDS" % (owner[0], box_text(layer, box)))
        for box in sorted(set(stream_boxes) - set(lef_boxes)):
            fail("pin shape at %s in the GDS is no pin of the LEF" % box_text(layer, box))
        index = gds_layers.get(stream.get((layer, "LABEL")))
        if index is None:
            continue
        for shape in gds_top.shapes(index).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            point = (int(round(shape.text_pos.x * scale)), int(round(shape.text_pos.y * scale)))
            pin = macro["pins"].get(name)
            boxes = pin["shapes"].get(layer, []) if pin else []
            if not any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in boxes):
                fail("label %s at (%s %s) on %s in the GDS is on no LEF shape of that pin" % (
                    name, um(point[0]), um(point[1]), layer))

# obstructions: every piece of the layout's metal lies under an obstruction or the LEF's own pin
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.kit_lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
try:
    layout.read(arguments.def_file, options)
except RuntimeError as error:
    stop("cannot read %s: %s" % (arguments.def_file, error))
top = layout.cell(arguments.top)
metal = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    base, _, purpose = name.partition(".")
    if purpose in ("LABEL", "BLK") or not re.match(r"^[MV]\d$", base):
        continue
    metal.setdefault(base, db.Region())
    metal[base].insert(top.begin_shapes_rec(index))

print("abstract match: layer  layout_um2  obstructed_um2  outside_um2  obstruction_on_pins_um2")
for layer in signal_layers:
    found = metal.get(layer, db.Region())
    found.merge()
    covered = db.Region([db.Box(*box) for box in obstructions.get(layer, [])])
    pins = db.Region([db.Box(*box) for pin in macro["pins"].values() for box in pin["shapes"].get(layer, [])])
    outside = found - (covered + pins)
    on_pins = covered & pins
    print("abstract match: %-5s %11.1f %15.1f %12.4f %24.4f" % (
        layer, found.area() / 1e6, covered.merged().area() / 1e6, outside.area() / 1e6, on_pins.area() / 1e6))
    if not outside.is_empty():
        first = sorted((piece.bbox().left, piece.bbox().bottom) for piece in outside.each())[0]
        fail("%s metal of the layout outside the LEF's obstructions and pins: %d pieces, %.4f um2, first at (%s %s)" % (
            layer, outside.count(), outside.area() / 1e6, um(first[0]), um(first[1])))

# Pin access: no pin under an obstruction of its layer, and beside each pin over its whole
# length a strip of the layer's spacing that no obstruction enters, so that a top wire reaches an
# edge pin straight from the die edge and a strap takes the chip's vias. Under USEMINSPACING OBS
# OFF a router spaces an obstruction as metal of its drawn width, so within the layer's widest
# spacing of a pin an obstruction may only be the block's own metal as drawn.
def layer_spacing(path):
    try:
        with open(path) as file:
            text = re.sub(r"#[^\n]*", "", file.read())
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    setting = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
    wide = not (setting and setting.group(1) == "ON")
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        values = [nm(value, 1000) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            rows = table.group(1).split("WIDTH")
            columns = len(rows[0].split())
            for row in rows[1:]:
                numbers = [nm(value, 1000) for value in row.split()]
                if len(numbers) != columns + 1:
                    stop("unread spacing table of %s in %s" % (name, path))
                values.extend(numbers[1:])
        if values:
            found[name] = (min(values), max(values) if wide else min(values))
    return found


spacing = layer_spacing(arguments.kit_lefs.split()[0])
covered_by_layer = {layer: db.Region([db.Box(*box) for box in boxes]) for layer, boxes in obstructions.items()}
buried = []
walled = []
widened = []
for name, pin in sorted(macro["pins"].items()):
    for layer, boxes in sorted(pin["shapes"].items()):
        covered = covered_by_layer.get(layer, db.Region())
        if layer not in spacing:
            fail("pin %s is on %s, which has no spacing in %s" % (name, layer, arguments.kit_lefs.split()[0]))
            continue
        least, widest = spacing[layer]
        for box in boxes:
            shape = db.Box(*box)
            across = (lambda space: shape.enlarged(space, 0)) if shape.height() >= shape.width() \
                else (lambda space: shape.enlarged(0, space))
            if not (covered & db.Region(shape)).is_empty():
                buried.append((name, layer, box))
            elif not (covered & db.Region(across(least))).is_empty():
                walled.append((name, layer, box, least))
            elif not ((covered & db.Region(across(widest))) - metal.get(layer, db.Region())).is_empty():
                widened.append((name, layer, box, widest))
for name, layer, box in buried[:10]:
    fail("pin %s under an obstruction of its layer at %s" % (name, box_text(layer, box)))
for name, layer, box, space in walled[:10]:
    fail("pin %s at %s has an obstruction within %s um beside it" % (name, box_text(layer, box), um(space)))
for name, layer, box, space in widened[:10]:
    fail("pin %s at %s has an obstruction over no metal of the layout within %s um beside it" % (
        name, box_text(layer, box), um(space)))
print("abstract match: pin shapes under an obstruction of their layer %d, without a clear strip %d, "
      "with a wider obstruction than the metal near them %d" % (len(buried), len(walled), len(widened)))
if max(len(buried), len(walled), len(widened)) > 10:
    fail("%d pin shapes under obstructions, %d without a clear strip and %d with a wider obstruction near "
         "them, the first ten of each listed" % (len(buried), len(walled), len(widened)))

# nothing of the block on the chip's grid layers
for layer in grid_layers:
    if not metal.get(layer, db.Region()).is_empty():
        fail("layout has shapes on %s, which carries the chip's grid" % layer)
    lef_layers = set(obstructions) | {name for pin in macro["pins"].values() for name in pin["shapes"]}
    if layer in lef_layers:
        fail("LEF has shapes on %s, which carries the chip's grid" % layer)

other = sorted(layer for layer in obstructions if layer not in signal_layers + grid_layers)
if other:
    print("abstract match: note: obstructions on %s are not routing layers and are not compared" % " ".join(other))
print("abstract match: %d pins, %d matched pairs, size %s x %s um" % (
    len(macro["pins"]), pairs, um(macro.get("size", (0, 0))[0]), um(macro.get("size", (0, 0))[1])))
print("abstract match: %d failed" % len(failures))
sys.exit(1 if failures else 0)
