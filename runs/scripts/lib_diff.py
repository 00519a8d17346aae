"""Largest difference between two Liberty models of the block, table by table.

Usage: python3 runs/scripts/lib_diff.py OLD.lib NEW.lib [--groups]

Every lookup table (values(...)) is taken with the pin, the related pin and
the table kind above it, and the two files must hold the same tables in the
same order. Prints the largest absolute difference in the library's time
unit (ps for these models) with its place, and fails if the tables differ in
number or shape. With --groups it also prints, for each port group (the
pin's name up to its first underscore), timing type and table kind, the
number of tables, the largest absolute difference and the mean of the
differences (new minus old).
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
        types = re.findall(r'timing_type\s*:\s*"?(\w+)"?\s*;', head[head.rfind("timing"):] if "timing" in head else "")
        numbers = [float(n) for n in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', match.group(1))]
        found.append(((pins[-1] if pins else ""), (relateds[-1] if relateds else ""), (kinds[-1] if kinds else ""), numbers,
                      (types[-1] if types else "combinational")))
    return found


def main():
    groups = "--groups" in sys.argv[1:]
    paths = [a for a in sys.argv[1:] if a != "--groups"]
    if len(paths) != 2:
        sys.exit(__doc__)
    old, new = tables(paths[0]), tables(paths[1])
    if not old or len(old) != len(new):
        sys.exit(f"lib_diff: {len(old)} and {len(new)} tables, not comparable")
    worst = (0.0, None)
    summary = {}
    for (pin, related, kind, a, kind_type), (pin2, related2, kind2, b, kind_type2) in zip(old, new):
        if (pin, related, kind, kind_type) != (pin2, related2, kind2, kind_type2) or len(a) != len(b):
            sys.exit(f"lib_diff: table {pin} {related} {kind} differs in place or shape")
        key = (pin.split("_")[0], kind_type, kind)
        entry = summary.setdefault(key, [0, 0.0, 0.0, 0])
        entry[0] += 1
        for x, y in zip(a, b):
            if abs(x - y) > worst[0]:
                worst = (abs(x - y), f"{pin} from {related}, {kind}")
            entry[1] = max(entry[1], abs(y - x))
            entry[2] += y - x
            entry[3] += 1
    print(f"lib_diff: {len(old)} tables, largest difference {worst[0]:.3f} at {worst[1]}")
    if groups:
        print(f"{'group':<8} {'timing type':<22} {'table':<22} {'tables':>6} {'largest':>9} {'mean':>9}")
        for (group, kind_type, kind), (count, largest, total, values) in sorted(summary.items()):
            print(f"{group:<8} {kind_type:<22} {kind:<22} {count:>6} {largest:>9.2f} {total / values:>9.2f}")


main()
