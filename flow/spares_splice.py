# Tie wiring into the placed DEF

import argparse
import re
import sys


def net_entries(lines):
    """Return the NETS section's bounds and each net's first and last line."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for index in range(start + 1, end):
        match = re.match(r"^    - (\S+)", lines[index])
        if match:
            name = match.group(1)
            first = index
        if name is None:
            sys.exit(f"spares: unparsed line {index + 1} in the NETS section: {lines[index].rstrip()}")
        if lines[index].rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    if name is not None:
        sys.exit(f"spares: net {name} does not end before END NETS")
    return start, end, entries


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.placed) as stream:
    placed = stream.readlines()
with open(args.routed) as stream:
    routed = stream.readlines()
_, _, placed_nets = net_entries(placed)
_, _, routed_nets = net_entries(routed)

# Take each tie net whole from the routed DEF, and every other net from the placed one
ties = sorted(name for name in placed_nets if name.startswith(args.prefix))
if not ties:
    sys.exit("spares: no tie net in the placed DEF")
missing = [name for name in ties if name not in routed_nets]
if missing:
    sys.exit(f"spares: {len(missing)} tie nets are not in the routed DEF, first {missing[0]}")
unrouted = [name for name in ties if "ROUTED" not in "".join(routed[routed_nets[name][0]:routed_nets[name][1] + 1])]
if unrouted:
    sys.exit(f"spares: {len(unrouted)} tie nets have no wiring, first {unrouted[0]}")
replacements = {placed_nets[name][0]: (placed_nets[name][1], routed[routed_nets[name][0]:routed_nets[name][1] + 1])
                for name in ties}
spliced = []
index = 0
while index < len(placed):
    if index in replacements:
        last, lines = replacements[index]
        spliced.extend(lines)
        index = last + 1
    else:
        spliced.append(placed[index])
        index += 1
with open(args.out, "w") as stream:
    stream.writelines(spliced)
print(f"spares: {len(ties)} tie nets spliced into {args.out}")
