"""Hold at FF by class of endpoint, from the global-route estimate to the routed extraction.

Usage: python3 runs/scripts/hold_classes.py GRT.tsv ROUTE.tsv

Reads two files of runs/scripts/hold_correlation.tcl (endpoint, slack, capture
clock delay, launch clock latency, data arrival, startpoint; ps). An endpoint
is a scan link when its pin is SI, behind an input port when its startpoint is
a port, and functional otherwise. For each class prints the endpoints under
40 ps in each file, the worst slack in each, and over the endpoints in both
files the mean and largest drop (global route minus routed) of slack, capture
clock and data arrival. Fails on a line it cannot read or on an empty file.
"""
import sys


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: {len(fields)} fields, 6 expected")
        endpoint, slack, capture, launch, arrival, start = fields
        try:
            rows[endpoint] = (float(slack), float(capture), float(launch), float(arrival), start)
        except ValueError:
            sys.exit(f"{path}:{number}: a figure cannot be read")
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def kind(endpoint, start):
    if endpoint.endswith("/SI"):
        return "scan link"
    if "/" not in start:
        return "input port"
    return "functional"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    grt, route = read(sys.argv[1]), read(sys.argv[2])
    print(f"{'class':<12} {'grt n':>6} {'grt worst':>9} {'route n':>7} {'route worst':>11} "
          f"{'both':>5} {'slack drop mean/max':>20} {'capture drop mean':>17} {'arrival drop mean':>17}")
    for name in ("scan link", "input port", "functional", "all"):
        def pick(rows):
            return {e: r for e, r in rows.items() if name == "all" or kind(e, r[4]) == name}
        a, b = pick(grt), pick(route)
        both = sorted(set(a) & set(b))
        worst_a = min((r[0] for r in a.values()), default=float("nan"))
        worst_b = min((r[0] for r in b.values()), default=float("nan"))
        if both:
            drops = [a[e][0] - b[e][0] for e in both]
            capture = [a[e][1] - b[e][1] for e in both]
            arrival = [a[e][3] - b[e][3] for e in both]
            mean = sum(drops) / len(drops)
            text = f"{mean:>9.1f}/{max(drops):<9.1f} {sum(capture) / len(both):>17.1f} {sum(arrival) / len(both):>17.1f}"
        else:
            text = f"{'-':>20} {'-':>17} {'-':>17}"
        print(f"{name:<12} {len(a):>6} {worst_a:>9.1f} {len(b):>7} {worst_b:>11.1f} {len(both):>5} {text}")


main()
