#!/usr/bin/env python3
"""Slack and net capacitance of each level without and with its fill extracted."""

import argparse
import sys


def read_results(path, expected):
    results = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"fill-timing: FAIL unread result line in {path}: {line.strip()}")
            level, mode, corner = fields[:3]
            setup, hold = fields[3], fields[6]
            results[(level, mode, corner)] = (setup, int(fields[5]), hold, int(fields[8]))
    if len(results) != expected:
        sys.exit(f"fill-timing: FAIL {len(results)} results in {path}, expected {expected}")
    return results


def read_caps(path):
    names = {}
    caps = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()
                caps[names.get(net, net)] = float(cap)
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if not caps:
        sys.exit(f"fill-timing: FAIL no nets in {path}")
    return caps


def slack(value):
    return None if value == "none" else float(value)


parser = argparse.ArgumentParser()
parser.add_argument("--plain", required=True)
parser.add_argument("--fill", required=True)
parser.add_argument("--expected", type=int, required=True)
parser.add_argument("--spef", nargs=3, action="append", metavar=("LEVEL", "PLAIN", "FILL"), default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

plain = read_results(args.plain, args.expected)
filled = read_results(args.fill, args.expected)
if set(plain) != set(filled):
    sys.exit("fill-timing: FAIL the two runs timed different modes or corners")

lines = ["Worst slack in ns without and with the fill extracted as grounded metal", ""]
row = "{:<6} {:<8} {:<6} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8}"
lines.append(row.format("level", "mode", "corner", "setup", "filled", "change", "hold", "filled", "change"))
failing = 0
for key in sorted(plain):
    setup, _, hold, _ = plain[key]
    fill_setup, setup_failing, fill_hold, hold_failing = filled[key]
    failing += setup_failing + hold_failing
    changes = []
    for before, after in ((setup, fill_setup), (hold, fill_hold)):
        if slack(before) is None or slack(after) is None:
            changes.append("-")
        else:
            changes.append(f"{slack(after) - slack(before):+.3f}")
    lines.append(row.format(*key, setup, fill_setup, changes[0], hold, fill_hold, changes[1]))

# Sum the nets' capacitance and name the nets that the fill loads most
lines += ["", "Net capacitance in pF without and with the fill"]
for level, plain_spef, fill_spef in args.spef:
    before = read_caps(plain_spef)
    after = read_caps(fill_spef)
    if set(before) != set(after):
        sys.exit(f"fill-timing: FAIL {plain_spef} and {fill_spef} hold different nets")
    total_before = sum(before.values())
    total_after = sum(after.values())
    lines.append(f"{level}: {len(before)} nets, {total_before:.3f} to {total_after:.3f} pF "
                 f"({(total_after / total_before - 1) * 100:+.1f}%), {plain_spef.rsplit('_', 1)[-1][:-5]} corner")
    largest = sorted(before, key=lambda net: after[net] - before[net], reverse=True)[:5]
    for net in largest:
        lines.append(f"  {net}: {before[net] * 1000:.1f} to {after[net] * 1000:.1f} fF")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failing:
    print(f"fill-timing: FAIL {failing} endpoints fail with the fill extracted")
    sys.exit(1)
print("fill-timing: PASS no endpoint fails with the fill extracted")
