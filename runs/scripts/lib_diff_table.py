"""Table of Liberty differences by port group, arc and table, for the
integration notes: runs lib_diff.py --groups at SS, TT and FF and writes the
reStructuredText list-table (output transitions left out, as the notes say).

Usage: python3 runs/scripts/lib_diff_table.py OLD_PREFIX NEW_PREFIX
where OLD_PREFIX_SS.lib and NEW_PREFIX_SS.lib (and _TT, _FF) are the models.
Fails on any line of lib_diff's output that it cannot read.
"""
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
ARCS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
    "max_clock_tree_path": "clock tree, late",
    "min_clock_tree_path": "clock tree, early",
}
ORDER = ["setup", "hold", "clock to output", "clock tree, late", "clock tree, early"]


def groups(old, new):
    script = Path(__file__).with_name("lib_diff.py")
    out = subprocess.run([sys.executable, str(script), old, new, "--groups"],
                         check=True, capture_output=True, text=True).stdout
    rows = {}
    for line in out.splitlines():
        if line.startswith("lib_diff:") or line.startswith("group "):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ARCS:
            sys.exit(f"lib_diff_table: cannot read: {line!r}")
        group, arc, table, count, largest, mean = fields
        rows[(group, ARCS[arc], table)] = (int(count), float(largest), float(mean))
    if not rows:
        sys.exit("lib_diff_table: no groups read")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = sys.argv[1:]
    by_corner = {c: groups(f"{old}_{c}.lib", f"{new}_{c}.lib") for c in CORNERS}
    keys = set().union(*by_corner.values())
    keys = [k for k in keys if "transition" not in k[2]]
    for c in CORNERS:
        missing = [k for k in keys if k not in by_corner[c]]
        if missing:
            sys.exit(f"lib_diff_table: {missing[0]} missing at {c}")
    keys.sort(key=lambda k: (k[0], ORDER.index(k[1]), k[2]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for i, head in enumerate(["ports", "arc", "table", "tables"] + [f"{c}, largest / mean" for c in CORNERS]):
        print(f"   {'* -' if i == 0 else '  -'} {head}")
    for group, arc, table in keys:
        name = "``clk``" if group == "clk" else f"``{group}_*``"
        print(f"   * - {name}")
        print(f"     - {arc}")
        print(f"     - ``{table}``")
        print(f"     - {by_corner['SS'][(group, arc, table)][0]}")
        for c in CORNERS:
            _, largest, mean = by_corner[c][(group, arc, table)]
            print(f"     - {largest:.1f} / {mean:+.1f}")


if __name__ == "__main__":
    main()
