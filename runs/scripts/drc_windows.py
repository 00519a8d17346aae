#!/usr/bin/env python3
"""count the drc windows that sign-off runs drew, over one or more draws.

usage: $PYTHON_EXE drc_windows.py OUT [OUT ...]
each OUT is the --out folder of a signoff run that ran drc. a window's clip
(drc/windowN.gds) holds the whole cells that reach into it, so its place is
taken from the centre of the box of its small shapes, on the grid that divides
the die into the windows that the drc note counts. the map printed last has
north at the top and a # for each window drawn.
exits 1 when a draw's drc check did not pass, when its note gives no window
count, or when its clips do not fall on as many grid cells as the note says."""
import glob
import json
import math
import re
import sys

import klayout.db as db

SMALL_UM = 1.0


def window_place(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            shape_box = shape.dbbox()
            if shape_box.width() < SMALL_UM and shape_box.height() < SMALL_UM:
                box += shape_box
    if box.empty():
        raise ValueError(f"{path}: no cell shapes")
    centre = box.center()
    column = int((centre.x - die.left) // (die.width() / columns))
    row = int((centre.y - die.bottom) // (die.height() / rows))
    return column, row


def die_grid(total, path):
    layout = db.Layout()
    layout.read(path)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / 10.0)
    rows = math.ceil(die.height() / 10.0)
    if columns * rows != total:
        raise ValueError(f"{path}: a 10 um grid gives {columns * rows} windows, the note {total}")
    return columns, rows


failed = False
union = set()
total = None
for folder in sys.argv[1:]:
    report = json.load(open(f"{folder}/report.json"))
    check = report["checks"].get("drc")
    if check is None or check["status"] != "pass":
        print(f"{folder}: drc did not pass")
        failed = True
        continue
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check["notes"]]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        print(f"{folder}: no window count in the drc notes")
        failed = True
        continue
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    clips = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if len(clips) != drawn:
        print(f"{folder}: {len(clips)} clips, the note {drawn}")
        failed = True
        continue
    columns, rows = die_grid(total, clips[0])
    places = {window_place(clip, columns, rows) for clip in clips}
    if len(places) != drawn:
        print(f"{folder}: {drawn} clips on {len(places)} grid cells")
        failed = True
        continue
    new = len(places - union)
    union |= places
    print(f"{folder}: {drawn} windows, {new} not drawn before, {len(union)} of {total} so far")

if not sys.argv[1:]:
    print("usage: drc_windows.py OUT [OUT ...]")
    failed = True
if failed:
    sys.exit(1)
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in union else "." for column in range(columns)))
print(f"drc_windows: {len(union)} of {total} windows drawn in {len(sys.argv) - 1} draws")
