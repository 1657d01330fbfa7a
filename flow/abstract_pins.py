import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--widen-line-ends", action="store_true")
arguments = parser.parse_args()


def stop(text):
    print("abstract pins: FAIL " + text)
    sys.exit(1)


def nm(word):
    return int(round(float(word) * 1000))


# Spacing of each routing layer to an obstruction. Under USEMINSPACING OBS OFF a router spaces
# an obstruction as metal of its drawn width, and the writer's obstructions are wide, so the
# widest row of the layer's spacing table applies (0.072 um on M4 and M5, not 0.024).
def read_spacing(path):
    try:
        with open(path) as file:
            text = re.sub(r"#[^\n]*", "", file.read())
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    setting = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
    obstructions_wide = setting is None or setting.group(1) == "OFF"
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        rows = [(0, nm(value)) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([0-9.\s]+?)\s+(WIDTH.*?);", body, re.S)
        if table:
            lengths = table.group(1).split()
            for row in re.findall(r"WIDTH\s+([0-9.\s]+)", table.group(2)):
                values = row.split()
                if len(values) != len(lengths) + 1:
                    stop("unread spacing table of %s in %s" % (name, path))
                rows.append((nm(values[0]), max(nm(value) for value in values[1:])))
        if not rows:
            stop("no spacing for layer %s in %s" % (name, path))
        spacing[name] = max(value for least, value in rows) if obstructions_wide else min(value for least, value in rows)
        line_end = re.search(r"ENDOFLINE\s+([0-9.]+)", body)
        if line_end:
            end_of_line[name] = nm(line_end.group(1))
    return spacing


def spacing_for(layer):
    if layer not in spacing_rules:
        stop("pin layer %s has no spacing in %s" % (layer, arguments.tech_lef))
    return spacing_rules[layer]


end_of_line = {}
spacing_rules = read_spacing(arguments.tech_lef)

try:
    with open(arguments.lef) as file:
        lines = file.read().splitlines()
except OSError as error:
    stop("cannot read %s: %s" % (arguments.lef, error))

# pins and the obstruction section as the writer gave them
rect_line = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
layer_line = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
pins = {}
size = None
obstruction_start = obstruction_end = None
pin = layer = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE" and obstruction_start is None and pin is None:
        size = (nm(words[1]), nm(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif pin is not None and words[:2] == ["END", pin]:
        pin = None
    elif pin is not None and layer_line.match(line):
        layer = layer_line.match(line).group(1)
    elif pin is not None and words[0] == "RECT":
        found = rect_line.match(line)
        if not found:
            stop("unread pin shape '%s' at line %d" % (line.strip(), number + 1))
        pins[pin].append((layer, db.Box(*(nm(value) for value in found.groups()))))
    elif pin is not None and words[0] in ("POLYGON", "VIA", "PATH"):
        stop("pin %s has a %s shape at line %d, which this step does not cut" % (pin, words[0], number + 1))
    elif words == ["OBS"]:
        obstruction_start = number
    elif obstruction_start is not None and obstruction_end is None and words == ["END"]:
        obstruction_end = number
if size is None or obstruction_start is None or obstruction_end is None or not pins:
    stop("no size, obstructions or pins in %s" % arguments.lef)

order = []
obstructions = {}
layer = None
for number in range(obstruction_start + 1, obstruction_end):
    line = lines[number]
    if layer_line.match(line):
        layer = layer_line.match(line).group(1)
        order.append(layer)
        obstructions.setdefault(layer, [])
    elif rect_line.match(line) and layer is not None:
        obstructions[layer].append(db.Box(*(nm(value) for value in rect_line.match(line).groups())))
    else:
        stop("unread obstruction line '%s' at line %d" % (line.strip(), number + 1))

# Each pin's strip: the pin over its whole length, widened across it by that spacing. An edge
# pin runs from the die edge inward, so its strip reaches the edge and a top wire can come
# straight in; a supply strap gets room beside it for the chip's vias.
strips = {}
for name, shapes in pins.items():
    for pin_layer, box in shapes:
        space = spacing_for(pin_layer)
        grow = (space, 0) if box.height() >= box.width() else (0, space)
        strips.setdefault(pin_layer, db.Region()).insert(box.enlarged(*grow))

# the block's own metal on the pins' layers, from the final layout
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
try:
    layout.read(arguments.def_file, options)
except RuntimeError as error:
    stop("cannot read %s: %s" % (arguments.def_file, error))
metal = {pin_layer: db.Region() for pin_layer in strips}
for index in layout.layer_indexes():
    base, _, purpose = layout.get_info(index).name.partition(".")
    if base in metal and purpose not in ("LABEL", "BLK"):
        metal[base].insert(layout.top_cell().begin_shapes_rec(index))
pin_shapes = {pin_layer: db.Region() for pin_layer in strips}
for shapes in pins.values():
    for pin_layer, box in shapes:
        pin_shapes[pin_layer].insert(box)

# The writer's obstructions less the strips, as rectangles. A wire of the block that runs inside
# a strip, at least a spacing from the pin, stays obstructed as drawn, so that it counts as the
# narrow wire that it is and not as a wide obstruction.
cut = {}
kept_wires = {}
for pin_layer, region in strips.items():
    if pin_layer not in obstructions:
        continue
    wires = (metal[pin_layer] & region) - pin_shapes[pin_layer]
    kept_wires[pin_layer] = wires.count()
    kept = (db.Region(obstructions[pin_layer]) - region) + wires
    kept.merge()

    # The writer covers each pin's inner end with the landing of its via. Where that slab is
    # thinner than a line end and stops over the last pin of a row, its end can lie in the pin's
    # end-of-line keep-out, which the router flags. On request such a slab is widened over the
    # pin's strip; abstracts already handed off are written without it.
    widened = db.Region()
    for name, shapes in pins.items() if arguments.widen_line_ends else ():
        for layer_name, box in shapes:
            if layer_name != pin_layer:
                continue
            space = spacing_for(layer_name)
            upright = box.height() >= box.width()
            if upright:
                inner = box.top if box.bottom <= 0 else box.bottom
                probe = db.Box(box.left, inner - 1, box.right, inner + 1)
                mode = db.Polygon.TD_htrapezoids
            else:
                inner = box.right if box.left <= 0 else box.left
                probe = db.Box(inner - 1, box.bottom, inner + 1, box.top)
                mode = db.Polygon.TD_vtrapezoids
            if (kept & db.Region(probe)).is_empty():
                continue
            for polygon in kept.each():
                if not polygon.bbox().overlaps(probe):
                    continue
                for piece in polygon.decompose_trapezoids(mode):
                    slab = piece.bbox()
                    thickness = slab.height() if upright else slab.width()
                    if not slab.overlaps(probe) or thickness >= end_of_line.get(pin_layer, 0):
                        continue
                    if upright:
                        widened.insert(db.Box(min(slab.left, box.left - space), slab.bottom,
                                              max(slab.right, box.right + space), slab.top))
                    else:
                        widened.insert(db.Box(slab.left, min(slab.bottom, box.bottom - space),
                                              slab.right, max(slab.top, box.top + space)))
    widened -= kept
    if not widened.is_empty():
        kept += widened
        kept.merge()
    boxes = []
    for polygon in kept.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                stop("obstruction on %s is not rectilinear near %s" % (pin_layer, piece.bbox()))
            boxes.append(piece.bbox())
    cut[pin_layer] = sorted(boxes, key=lambda box: (box.bottom, box.left))


def um(value):
    return ("%.3f" % (value / 1000.0)).rstrip("0").rstrip(".")


section = [lines[obstruction_start]]
for layer in order:
    section.append("    LAYER %s ;" % layer)
    for box in cut.get(layer, obstructions[layer]):
        section.append("     RECT  %s %s %s %s ;" % (um(box.left), um(box.bottom), um(box.right), um(box.top)))
header = ["# generated by flow/abstract_pins.py from the abstract writer's LEF %s:" % arguments.lef.split("/")[-1],
          "# each pin's access strip is cut out of the obstructions of its layer"]
result = header + lines[:obstruction_start] + section + lines[obstruction_end:]
with open(arguments.out + ".new", "w") as file:
    file.write("\n".join(result) + "\n")

os.replace(arguments.out + ".new", arguments.out)
count = sum(len(shapes) for shapes in pins.values())
print("abstract pins: %d pin shapes of %d pins, strips cut on %s" % (count, len(pins), " ".join(sorted(cut))))
for layer in sorted(cut):
    print("abstract pins: %s %d obstruction rectangles written for %d, %d wires kept inside strips as drawn" % (
        layer, len(cut[layer]), len(obstructions[layer]), kept_wires[layer]))
