import argparse
import os
import re
import sys

import klayout.db as db

FORBIDDEN = ["V7", "M8", "V8", "M9", "V9", "Pad"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lyt", default=os.path.join(platform, "KLayout/asap7.lyt"))
parser.add_argument("--layermap", default=os.path.join(pdk, "asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap"))
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


# layer numbers by name
# the flow writes GDS through the platform's KLayout map, which has no pad
# layer, so the kit's own map from place and route adds the names it lacks.
numbers = {}
try:
    with open(arguments.lyt) as lyt:
        entries = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lyt.read()).group(1)
    for name, layer in re.findall(r"'([\w.]+) : (\d+)/\d+'", entries):
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    with open(arguments.layermap) as layermap:
        for line in layermap:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and fields[2].isdigit():
                name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
                numbers.setdefault(name, set()).add(int(fields[2]))
except (OSError, AttributeError) as error:
    fail(f"cannot read the layer maps: {error}")
missing = [name for name in FORBIDDEN if name not in numbers]
if missing:
    fail(f"no layer number for {' '.join(missing)} in {arguments.lyt} or {arguments.layermap}")

# shapes in the whole hierarchy, by layer number over every datatype
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if not layout.top_cells():
    fail(f"{arguments.gds} has no cells")

forbidden_numbers = set().union(*(numbers[name] for name in FORBIDDEN))
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in forbidden_numbers:
        shapes = sum(1 for top in layout.top_cells() for _ in top.begin_shapes_rec(index).each())
        counts[info.layer] = counts.get(info.layer, 0) + shapes
if all(top.bbox().empty() for top in layout.top_cells()):
    fail(f"{arguments.gds} holds no shapes")

failed = False
for name in FORBIDDEN:
    count = sum(counts.get(number, 0) for number in sorted(numbers[name]))
    layers = ",".join(str(number) for number in sorted(numbers[name]))
    print(f"FIGURE gds_shapes_{name} {count}")
    if count:
        print(f"FAIL gds.{name}: {count} shapes on layer {layers}")
        failed = True
    else:
        print(f"PASS gds.{name}: no shape on layer {layers}")
print(f"gds: {len(layout.layer_indexes())} layers in {arguments.gds}")
sys.exit(1 if failed else 0)
