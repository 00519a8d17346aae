import os
import re
import sys

import klayout.db as db

# writes OUTPUT/m8_shape.gds, with one shape on M8, and OUTPUT/clean.gds, which ends at M7
output = sys.argv[1]
os.makedirs(output, exist_ok=True)

lyt = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
with open(lyt) as text:
    numbers = dict(re.findall(r"'(M\d) : (\d+)/0'", text.read()))


def write(name, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("shrimp_mrn")
    for position, layer in enumerate(layers):
        index = layout.layer(int(numbers[layer]), 0)
        top.shapes(index).insert(db.Box(position * 2000, 0, position * 2000 + 1000, 1000))
    layout.write(os.path.join(output, name))


write("m8_shape.gds", ["M1", "M7", "M8"])
write("clean.gds", ["M1", "M7"])
