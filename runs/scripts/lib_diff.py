"""Largest difference between two Liberty models of the block, table by table.

Usage: python3 runs/scripts/lib_diff.py OLD.lib NEW.lib

Every lookup table (values(...)) is taken with the pin, the related pin and
the table kind above it, and the two files must hold the same tables in the
same order. Prints the largest absolute difference in the library's time
unit (ps for these models) with its place, and fails if the tables differ in
number or shape.
"""
import re
import sys


def tables(path):
    text = open(path).read()
    found = []
    pin = related = kind = ""
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'(\w+)\s*\(\s*[\w"]*\s*\)\s*\{', stripped)
        if match and match.group(1) not in ("pin", "timing", "cell", "library", "bus", "type"):
            kind = match.group(1)
    for match in re.finditer(r'values\s*\(([^;]*)\)\s*;', text):
        start = match.start()
        head = text[:start]
        pins = re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)', head)
        relateds = re.findall(r'related_pin\s*:\s*"?([^";]+)"?\s*;', head)
        kinds = re.findall(r'\n\s*(\w+)\s*\(\s*[\w"]*\s*\)\s*\{', head)
        numbers = [float(n) for n in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', match.group(1))]
        found.append(((pins[-1] if pins else ""), (relateds[-1] if relateds else ""), (kinds[-1] if kinds else ""), numbers))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if not old or len(old) != len(new):
        sys.exit(f"lib_diff: {len(old)} and {len(new)} tables, not comparable")
    worst = (0.0, None)
    for (pin, related, kind, a), (pin2, related2, kind2, b) in zip(old, new):
        if (pin, related, kind) != (pin2, related2, kind2) or len(a) != len(b):
            sys.exit(f"lib_diff: table {pin} {related} {kind} differs in place or shape")
        for x, y in zip(a, b):
            if abs(x - y) > worst[0]:
                worst = (abs(x - y), f"{pin} from {related}, {kind}")
    print(f"lib_diff: {len(old)} tables, largest difference {worst[0]:.3f} at {worst[1]}")


main()
