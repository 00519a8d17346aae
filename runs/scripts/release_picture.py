# a release's layout picture from the geometry that release_picture.tcl writes:
# cells in grey, macros in blue, keep-out areas in yellow, each hold cell under
# a red marker 1.5 um across and each spare cluster in a green square, since a
# cell is under one pixel wide
import sys

import klayout.db as db
import klayout.lay as lay

geometry, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("release")
styles = {
    "die": (0xFFFFFF, 1),
    "cell": (0x606060, 0),
    "macro": (0x3060C0, 5),
    "keep_out": (0xE0C000, 1),
    "hold": (0xFF2020, 0),
    "spare": (0x20E020, 0),
    "cluster": (0x20E020, 1),
    "title": (0xFFFFFF, 1),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
counts = dict.fromkeys(styles, 0)
die = None
with open(geometry) as lines:
    for line in lines:
        kind, *numbers = line.split()
        if kind not in styles or kind == "title" or len(numbers) != 4:
            sys.exit(f"release_picture: cannot read the line {line.strip()!r}")
        x0, y0, x1, y1 = (float(number) for number in numbers)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if kind == "hold":
            x0, y0, x1, y1 = cx - 0.75, cy - 0.75, cx + 0.75, cy + 0.75
        elif kind == "cluster":
            half = max(x1 - x0, y1 - y0) / 2 + 1.5
            x0, y0, x1, y1 = cx - half, cy - half, cx + half, cy + half
        elif kind == "die":
            die = db.DBox(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        counts[kind] += 1
if counts["die"] != 1 or counts["hold"] + counts["spare"] == 0:
    sys.exit(f"release_picture: expected one die and some hold or spare cells, found {counts}")
if counts["spare"] > 0 and counts["cluster"] == 0:
    sys.exit("release_picture: spare cells without a cluster")

summary = (f"{counts['hold']} hold cells, {counts['spare']} spare cells in "
           f"{counts['cluster']} clusters, {counts['keep_out']} keep-out areas")
top.shapes(layers["title"]).insert(db.DText(summary, die.left, die.top + 3))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
# dither pattern 0 is solid and 1 hollow
for kind, (color, dither) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    properties.width = 2 if kind in ("keep_out", "cluster") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# the zoom leaves room for the title, which the bounding box takes as a point
extent = top.dbbox()
view.zoom_box(db.DBox(extent.left - 3, extent.bottom - 3, extent.right + 3, extent.top + 8))
view.save_image(picture, 1000, 500)
print(f"release_picture: {summary}, {counts['cell']} other cells")
