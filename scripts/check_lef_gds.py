import re
import sys

import klayout.db as kdb

# ASAP7 stream layers of the platform's layer map
metals = {f"M{index}": (number, 0) for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], 1)}
pin_datatype = 251
label_datatype = 2
die_layer = (235, 0)
tolerance = 0.001

lef_path, gds_path, summary_path = sys.argv[1:4]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        pins[pin.group(1)] = shapes_of(pin.group(2))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    blocked = shapes_of(obstruction.group(1)) if obstruction else []
    return name, (float(size.group(1)), float(size.group(2))), pins, blocked


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
        if found:
            shapes.append((layer, tuple(float(value) for value in found.groups())))
        elif re.match(r"\s*(POLYGON|PATH)\b", line):
            raise ValueError(f"LEF shape that is no RECT: {line.strip()}")
    return shapes


def same_box(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


try:
    cell_name, (lef_width, lef_height), lef_pins, lef_blocked = read_lef(lef_path)
except (OSError, ValueError) as error:
    print(f"check_lef_gds: FAIL, cannot read the LEF: {error}")
    sys.exit(1)

layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"check_lef_gds: FAIL, cannot read the GDS: {error}")
    sys.exit(1)
dbu = layout.dbu
top = layout.cell(cell_name)
if top is None:
    print(f"check_lef_gds: FAIL, the GDS has no cell {cell_name}")
    sys.exit(1)


def layer_index(layer, datatype):
    return layout.find_layer(kdb.LayerInfo(layer, datatype))


def boxes(layer, datatype):
    index = layer_index(layer, datatype)
    if index is None:
        return []
    return [shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()]


def microns(box):
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# outline
die_boxes = boxes(*die_layer)
if len(die_boxes) != 1:
    fail(f"GDS has {len(die_boxes)} outline shapes on {die_layer[0]}/{die_layer[1]}, not one")
    die = microns(top.bbox())
else:
    die = microns(die_boxes[0])
die_width, die_height = die[2] - die[0], die[3] - die[1]
size_difference = max(abs(die_width - lef_width), abs(die_height - lef_height), abs(die[0]), abs(die[1]))
if size_difference > tolerance:
    fail(f"LEF size {lef_width} x {lef_height} differs from the GDS outline {die}")
extent = microns(top.bbox())
if extent[0] < -tolerance or extent[1] < -tolerance or extent[2] > lef_width + tolerance \
        or extent[3] > lef_height + tolerance:
    fail(f"GDS shapes reach {extent}, outside the LEF outline")
print(f"outline: LEF {lef_width} x {lef_height} um, GDS {die_width:.3f} x {die_height:.3f} um")

# pins: every LEF pin shape is a pin shape of the GDS on its layer, labelled with its name
gds_pins = {}
gds_labels = {}
for layer, (number, _) in metals.items():
    gds_pins[layer] = [microns(box) for box in boxes(number, pin_datatype)]
    index = layer_index(number, label_datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.text
            gds_labels.setdefault(text.string, []).append((layer, text.x * dbu, text.y * dbu))

pin_offset = 0.0
matched = set()
for name, shapes in lef_pins.items():
    if not shapes:
        fail(f"LEF pin {name} has no shape")
    for layer, rect in shapes:
        if layer not in metals:
            fail(f"LEF pin {name} is on {layer}, which has no stream layer")
            continue
        candidates = [box for box in gds_pins[layer] if same_box(box, rect)]
        if not candidates:
            nearest = min(gds_pins[layer], key=lambda box: max(abs(a - b) for a, b in zip(box, rect)), default=None)
            fail(f"LEF pin {name} {layer} {rect} has no GDS pin shape there (nearest {nearest})")
            continue
        pin_offset = max(pin_offset, max(abs(a - b) for a, b in zip(candidates[0], rect)))
        matched.add((layer, candidates[0]))
    labels = gds_labels.get(name, [])
    if not labels:
        fail(f"GDS has no label {name}")
    for label_layer, x, y in labels:
        if not any(layer == label_layer and rect[0] - tolerance <= x <= rect[2] + tolerance
                   and rect[1] - tolerance <= y <= rect[3] + tolerance for layer, rect in shapes):
            fail(f"GDS label {name} on {label_layer} at ({x:.3f}, {y:.3f}) is on no LEF shape of the pin")
extra_labels = sorted(set(gds_labels) - set(lef_pins))
if extra_labels:
    fail(f"GDS labels that are no LEF pins: {extra_labels[:10]}")
unmatched = [(layer, box) for layer, shapes in gds_pins.items() for box in shapes if (layer, box) not in matched]
gds_pin_count = sum(len(shapes) for shapes in gds_pins.values())
lef_shape_count = sum(len(shapes) for shapes in lef_pins.values())
print(f"pins: {len(lef_pins)} LEF pins with {lef_shape_count} shapes, {gds_pin_count} GDS pin shapes, "
      f"{len(gds_labels)} GDS labels, largest offset {1000 * pin_offset:.1f} nm")
if unmatched:
    fail(f"{len(unmatched)} GDS pin shapes are in no LEF pin, first {unmatched[:3]}")

# obstructions: every metal layer that the GDS uses is blocked over its shapes
used = []
for layer, (number, datatype) in metals.items():
    index = layer_index(number, datatype)
    if index is None:
        continue
    region = kdb.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        continue
    used.append(layer)
    blocked = kdb.Region()
    for obstruction_layer, rect in lef_blocked:
        if obstruction_layer == layer:
            blocked.insert(kdb.Box(*(round(value / dbu) for value in rect)))
    pin_region = kdb.Region()
    for name, shapes in lef_pins.items():
        for pin_layer, rect in shapes:
            if pin_layer == layer:
                pin_region.insert(kdb.Box(*(round(value / dbu) for value in rect)))
    extent_box = region.bbox()
    if any(polygon.is_box() and polygon.bbox().contains(extent_box.p1) and polygon.bbox().contains(extent_box.p2)
           for polygon in blocked.merged().each()):
        continue
    uncovered = region - blocked.merged() - pin_region.merged()
    if not uncovered.is_empty():
        area = uncovered.area() * dbu * dbu
        fail(f"{area:.3f} um2 of GDS {layer} lie outside the LEF obstructions and pins, within {microns(uncovered.bbox())}")
print(f"obstructions: GDS uses {' '.join(used)}, LEF blocks "
      f"{' '.join(layer for layer in metals if any(blocked == layer for blocked, _ in lef_blocked))}")

if failures:
    print(f"check_lef_gds: FAIL, {len(failures)} differences")
    sys.exit(1)
with open(summary_path, "w") as summary:
    summary.write(f"LEF against GDS: outline within {1000 * size_difference:.1f} nm, "
                  f"{len(lef_pins)} pins ({lef_shape_count} shapes) each on a GDS pin shape of the same layer "
                  f"within {1000 * pin_offset:.1f} nm and under its own label, "
                  f"GDS metal on {' '.join(used)} all under LEF obstructions or pins "
                  f"(tolerance {1000 * tolerance:.0f} nm)\n")
print("check_lef_gds: PASS")
