import re
import sys

# usage: break_link.py NETLIST CHAIN_LIST OUTPUT
# ties SI of the middle flop of chain 3 low in a copy of the netlist, so the
# chain loses every bit shifted in ahead of that flop.
netlist, chain_list, output = sys.argv[1:4]
broken_chain = 3

chains = []
with open(chain_list) as text:
    for line in text:
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
victim = chains[broken_chain][len(chains[broken_chain]) // 2]

with open(netlist) as text:
    source = text.read()
start = None
for name in ("\\" + victim + " ", victim + " "):
    match = re.search(r"^\s*\w+\s+" + re.escape(name), source, re.MULTILINE)
    if match:
        start = match.end()
        break
if start is None:
    sys.exit(f"break_link: {victim} is not in {netlist}")
link = re.compile(r"\.SI\(([^()]*)\)").search(source, start)
if not link or ";" in source[start:link.start()]:
    sys.exit(f"break_link: {victim} has no SI connection")

with open(output, "w") as text:
    text.write(source[:link.start()] + ".SI(1'b0)" + source[link.end():])
print(f"break_link: SI of {victim}, flop {len(chains[broken_chain]) // 2} of chain {broken_chain}, tied low")
