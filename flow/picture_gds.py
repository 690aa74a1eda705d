"""Picture of the final layout for the README, drawn by KLayout."""
import re
import sys

import pya

width = int(globals().get("width", "1000"))

# Cell sizes and classes
sizes = {}
blocks = set()
for path in lef.split():
    macro = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)

# Objects by name
macro_roles = {"u_block_buffer": "block buffer", "u_level_queue": "level queue"}
region_roles = {"u_compress_loop": "loop", "u_ctx_file": "context"}
clock_cells = ("clock_entry", "clock_tap")
clock_nets = {"clock_trunk": "trunk", "clock_tree_root": "trunk", "clknet_leaf_": None, "clknet_": "tree"}

component_line = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
wire_line = re.compile(r"\s*(?:\+ ROUTED|NEW) M\d+[^(]*\( (\S+) (\S+)[^)]*\) \( (\S+) (\S+)[^)]*\)")


def role_of(name, roles):
    for prefix, role in roles.items():
        if name.startswith(prefix):
            return role
    return None


macros = []
region_cells = {"loop": [], "context": []}
buffers = []
spares = {}
wires = {"trunk": [], "tree": []}
die = None
units = 1000.0
section = None
net_role = None
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS") or line.startswith("NETS"):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            macro_role = role_of(name, macro_roles) if master in blocks else None
            region_role = role_of(name, region_roles)
            spare = name.startswith("spare_")
            if not (macro_role or region_role or spare or name.startswith(clock_cells)):
                continue
            x, y = float(match.group(3)) / units, float(match.group(4)) / units
            w, h = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            box = pya.DBox(x, y, x + w, y + h)
            if spare:
                cluster = name.split("_")[1]
                spares[cluster] = spares[cluster] + box if cluster in spares else box
            elif macro_role:
                macros.append((name, macro_role, box))
            elif region_role:
                region_cells[region_role].append(box)
            else:
                buffers.append((name, box))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net_role = role_of(line.split()[1], clock_nets)
            if net_role is None:
                continue
            match = wire_line.match(line)
            if match:
                x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires[net_role].append(tuple(float(value) / units for value in (x1, y1, x2, y2)))

found = {"die": die is not None, "macros": len(macros), "loop cells": len(region_cells["loop"]),
         "context cells": len(region_cells["context"]),
         "clock buffers": len(buffers), "clock trunk wires": len(wires["trunk"])}
print("picture:", ", ".join(f"{key} {value}" for key, value in found.items()) + f", spare clusters {len(spares)}")
if not all(found.values()):
    print("picture: the DEF lacks some of the objects drawn")
    sys.exit(1)

# Layout
view = pya.LayoutView()
view.load_layout(gds, 0)
cell_view = view.cellview(0)
layout = cell_view.layout()
top = cell_view.cell
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        view.hide_cell(cell.cell_index(), 0)

# Display, bottom layer first
# name, source or overlay, fill, frame, dither pattern, frame width
styles = [
    ("cells", "100/0", 0x4a5058, 0x4a5058, 0, 0),
    ("M2", "20/0", 0x1e2a3c, 0x1e2a3c, 3, 0),
    ("M3", "30/0", 0x1e2a3c, 0x1e2a3c, 3, 0),
    ("M4", "40/0", 0x22324a, 0x22324a, 3, 0),
    ("M5", "50/0", 0x22324a, 0x22324a, 3, 0),
    ("M6", "60/0", 0x263a56, 0x263a56, 3, 0),
    ("M7", "70/0", 0x263a56, 0x263a56, 3, 0),
    ("outline", "235/0", 0x80888f, 0x80888f, 1, 1),
    ("tree", None, 0xb89a3c, 0xb89a3c, 0, 0),
    ("loop", None, 0xff4fa8, 0xff4fa8, 0, 0),
    ("context", None, 0xa070ff, 0xa070ff, 0, 0),
    ("block buffer", None, 0x5e3a10, 0xffa640, 0, 2),
    ("level queue", None, 0x184d2f, 0x4fe08a, 0, 2),
    ("spare", None, 0x00343f, 0x2fe0ff, 0, 2),
    ("trunk", None, 0xfff07a, 0xfff07a, 0, 0),
    ("buffer", None, 0xfff07a, 0xffffff, 0, 1),
    ("label", None, 0xffffff, 0xffffff, 0, 0),
    ("legend", None, 0xd8dce2, 0xd8dce2, 0, 0),
    ("cell swatch", None, 0x4a5058, 0x4a5058, 0, 0),
]
overlay = {}
view.clear_layers()
for number, (name, source, fill, frame, dither, frame_width) in enumerate(styles):
    if source is None:
        overlay[name] = layout.layer(1000 + number, 0)
        source = f"{1000 + number}/0"
    props = pya.LayerPropertiesNode()
    props.name = name
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)


def insert(name, shape):
    top.shapes(overlay[name]).insert(shape)


def wire(name, segment, half_width):
    x1, y1, x2, y2 = segment
    box = pya.DBox(min(x1, x2) - half_width, min(y1, y2) - half_width,
                   max(x1, x2) + half_width, max(y1, y2) + half_width)
    insert(name, box)
    return box


def text(name, string, x, y, size, rotation=0, centered=True):
    shape = pya.DText(string, pya.DTrans(rotation, False, pya.DVector(x, y)))
    shape.size = size
    shape.font = 2
    shape.halign = pya.HAlign.HAlignCenter if centered else pya.HAlign.HAlignLeft
    shape.valign = pya.VAlign.VAlignCenter
    insert(name, shape)


# Font 2 is a monospaced stroke font, about 0.8 of its size wide a character.
def text_length(string, size):
    return 0.8 * size * len(string)


# Regions, macros and clock
for role, boxes in region_cells.items():
    for box in boxes:
        insert(role, box.enlarged(0.05, 0.05))

for name, role, box in macros:
    insert(role, box)
    bank = re.search(r"bank(\d+)", name)
    string = role + (f" {bank.group(1)}" if bank else "")
    along = max(box.width(), box.height())
    across = min(box.width(), box.height())
    size = min(across / 4, 0.85 * along / text_length(string, 1))
    center = box.center()
    text("label", string, center.x, center.y, size, 1 if box.height() > box.width() else 0)

for box in spares.values():
    insert("spare", box.enlarged(1.5, 1.5))

for segment in wires["tree"]:
    wire("tree", segment, 0.15)
trunk = [wire("trunk", segment, 0.6) for segment in wires["trunk"]]

# Buffer labels go to the first side that no trunk wire or macro crosses.
taken = trunk + [box for name, role, box in macros]
for name, box in buffers:
    insert("buffer", box.enlarged(1.2, 1.2))
    string = re.sub(r"\d+$", "", name)
    size = 4
    length = text_length(string, size)
    center = box.center()
    sides = [(box.right + 2.5 + length / 2, center.y), (box.left - 2.5 - length / 2, center.y),
             (center.x, box.top + 2 + size / 2), (center.x, box.bottom - 2 - size / 2)]
    for x, y in sides:
        place = pya.DBox(x - length / 2, y - size / 2, x + length / 2, y + size / 2)
        if die.contains(place.p1) and die.contains(place.p2) and not any(place.overlaps(other) for other in taken):
            break
    text("label", string, x, y, size)
    taken.append(place)

# Legend under the die, in rows
legend = [("block buffer", "block buffer"), ("level queue", "level queue"), ("loop", "compression loop"),
          ("context", "context file"), ("trunk", "clock trunk"), ("tree", "clock tree"),
          ("cell swatch", "placed cells")] + ([("spare", "spare cells")] if spares else [])
size = 4.2
swatch = 1.6 * size
gap = 7
x = die.left + 2
y = die.bottom - 3 - size
for name, string in legend:
    length = swatch + 1.5 + text_length(string, size)
    if x + length > die.right:
        x = die.left + 2
        y -= 2 * size
    insert(name, pya.DBox(x, y - size / 2, x + swatch, y + size / 2))
    text("legend", string, x + swatch + 1.5, y, size, centered=False)
    x += length + gap

view.set_config("background-color", "#0b0d10")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.max_hier()

area = die.enlarged(2, 2)
area.bottom = y - size
height = int(width * area.height() / area.width())
view.zoom_box(area)
view.save_image(png, width, height)
