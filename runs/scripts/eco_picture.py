# the eco's layout picture from the geometry that eco_picture.tcl writes:
# cells in grey, macros in blue, keep-out areas in yellow and each eco cell
# under a red marker 3 um across, since a cell is under one pixel wide
import sys

import klayout.db as db
import klayout.lay as lay

geometry, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = {
    "die": (0xFFFFFF, 1),
    "cell": (0x606060, 0),
    "macro": (0x3060C0, 5),
    "keep_out": (0xE0C000, 1),
    "eco": (0xFF2020, 0),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
counts = dict.fromkeys(styles, 0)
with open(geometry) as lines:
    for line in lines:
        kind, *numbers = line.split()
        if kind not in styles or len(numbers) != 4:
            sys.exit(f"eco_picture: cannot read the line {line.strip()!r}")
        x0, y0, x1, y1 = (float(number) for number in numbers)
        if kind == "eco":
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 1.5, cy - 1.5, cx + 1.5, cy + 1.5
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        counts[kind] += 1
if counts["die"] != 1 or counts["eco"] == 0:
    sys.exit(f"eco_picture: expected one die and some eco cells, found {counts}")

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
    properties.width = 2 if kind in ("keep_out", "eco") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 380)
print(f"eco_picture: {counts['eco']} eco cells, {counts['keep_out']} keep-out areas, {counts['cell']} other cells")
