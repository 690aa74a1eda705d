"""Picture of a metal-only ECO's region: the spares that it used and the wires that changed, drawn by KLayout."""
import re
import sys

import pya

width = int(globals().get("width", "1400"))

# Cell sizes and the spares that the plan uses
sizes = {}
for path in lef.split():
    macro = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
used = {}
with open(plan) as lines:
    for line in lines:
        words = line.split()
        if words[:1] == ["gate"]:
            used[words[2]] = words[1]

units = 1000.0
boxes = {}
memories = []
component_line = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_file) as lines:
    section = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = component_line.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if name in used or master.startswith("fakeram"):
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                w, h = sizes[master]
                box = pya.DBox(x, y, x + w, y + h)
                if name in used:
                    boxes[name] = box
                else:
                    memories.append(box)
if len(boxes) != len(used):
    print("eco_picture: %d of the plan's %d spares found in the DEF" % (len(boxes), len(used)))
    sys.exit(1)

# Wires that changed: the top cell's shapes of each metal layer, after against before
before_layout = pya.Layout()
before_layout.read(before)
after_layout = pya.Layout()
after_layout.read(gds)
metals = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
changed = pya.Region()
changed_by_layer = {}
for name, number in metals:
    after = pya.Region(after_layout.top_cell().shapes(after_layout.layer(number, 0)))
    before_region = pya.Region(before_layout.top_cell().shapes(before_layout.layer(number, 0)))
    difference = (after - before_region) + (before_region - after)
    changed_by_layer[name] = difference
    changed += difference
if changed.is_empty():
    print("eco_picture: no wire changed")
    sys.exit(1)
print("eco_picture: changed wire shapes by layer: "
      + ", ".join("%s %d" % (name, region.count()) for name, region in changed_by_layer.items()))

# A canvas of its own holds only what is drawn
layout = pya.Layout()
layout.dbu = after_layout.dbu
top = layout.create_cell("ECO")
for name, number in metals:
    layout.layer(number, 0)
view = pya.LayoutView()
view.show_layout(layout, False)

# Display, bottom layer first: memories, the spares used and the wires that changed
styles = [
    ("memory", None, 0x184d2f, 0x4fe08a, 0, 2),
    ("spare", None, 0x00343f, 0x2fe0ff, 0, 2),
    ("new M1-M3", None, 0xffb000, 0xffb000, 0, 0),
    ("new M4", None, 0xff5ab4, 0xff5ab4, 0, 0),
    ("new M5", None, 0x8cff5a, 0x8cff5a, 0, 0),
    ("new M6-M7", None, 0xff3030, 0xff3030, 0, 0),
    ("label", None, 0xffffff, 0xffffff, 0, 0),
]
overlay = {}
view.clear_layers()
for number, (name, source, fill, frame, dither, frame_width) in enumerate(styles):
    if source is None:
        overlay[name] = layout.layer(1000 + number, 0)
        source = "%d/0" % (1000 + number)
    props = pya.LayerPropertiesNode()
    props.name = name
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)

dbu = layout.dbu
for name, region in changed_by_layer.items():
    group = {"M1": "new M1-M3", "M2": "new M1-M3", "M3": "new M1-M3", "M4": "new M4", "M5": "new M5"}.get(name, "new M6-M7")
    # Thin wires are widened so that they show at the picture's scale
    top.shapes(overlay[group]).insert(region.sized(int(0.05 / dbu)))
for box in memories:
    top.shapes(overlay["memory"]).insert(box)
clusters = {}
for name, box in boxes.items():
    top.shapes(overlay["spare"]).insert(box.enlarged(0.1, 0.1))
    cluster = name.split("_")[1]
    clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
# Labels as shapes, since the cells' own pin texts are hidden
generator = pya.TextGenerator.default_generator()
for cluster, box in clusters.items():
    label = generator.text("spare %s" % cluster, dbu, 1.8)
    top.shapes(overlay["label"]).insert(label.moved(int(box.left / dbu), int((box.top + 0.8) / dbu)))

region_box = changed.bbox().to_dtype(dbu)
for box in boxes.values():
    region_box += box
region_box = region_box.enlarged(12, 4)
height = int(width * region_box.height() / region_box.width())
view.set_config("background-color", "#0b0f14")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(region_box)
view.max_hier()
view.save_image(png, width, height)
print("eco_picture: %s, %d x %d pixels, region %.1f, %.1f to %.1f, %.1f um, %d spares in %d clusters"
      % (png, width, height, region_box.left, region_box.bottom, region_box.right, region_box.top,
         len(boxes), len(clusters)))
