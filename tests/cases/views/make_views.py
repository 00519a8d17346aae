import os
import re
import sys

# writes four bad views into OUTPUT from the good ones in HANDOFF:
# flipped_direction.lib, whose rn_ready is an input, renamed_pin.lib, whose
# fb_valid is called fb_vld, truncated.lib, which ends in the middle of a pin,
# and m8_shape.lef, with an obstruction on M8
handoff, output = sys.argv[1], sys.argv[2]
os.makedirs(output, exist_ok=True)


def rewrite(source, target, pattern, replacement):
    with open(os.path.join(handoff, source)) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        sys.exit(f"make_views: '{pattern}' not found in {source}")
    with open(os.path.join(output, target), "w") as file:
        file.write(text)


rewrite("shrimp_mrn_SS.lib", "flipped_direction.lib",
        r'(pin\("rn_ready"\) \{\s*direction : )output;', r"\1input;")
rewrite("shrimp_mrn_SS.lib", "renamed_pin.lib", r'pin\("fb_valid"\)', 'pin("fb_vld")')
rewrite("shrimp_mrn.lef", "m8_shape.lef", r"(\n  OBS\n)", r"\1    LAYER M8 ;\n     RECT  20 20 40 40 ;\n")

with open(os.path.join(handoff, "shrimp_mrn_SS.lib")) as file:
    text = file.read()
with open(os.path.join(output, "truncated.lib"), "w") as file:
    file.write(text[:len(text) // 2])
