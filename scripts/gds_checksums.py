#!/usr/bin/env python3
"""SHA-256 of each handed-off GDS, held to the file that its level's sign-off read."""

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("GDS", "REPORT"),
                    help="a handed-off GDS, as the sign-off configuration names it, and that level's report.json")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
failed = False
for gds, report in args.level:
    digest = hashlib.sha256()
    with open(gds, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    checksum = digest.hexdigest()
    lines.append(f"{checksum}  {gds}")

    # Compare with the checksum that sign-off recorded for the file it read
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    read = inputs.get(os.path.normpath(gds))
    if read is None:
        print(f"gds-checksums: FAIL unread: {report} has no record of {gds}")
        failed = True
    elif read != checksum:
        print(f"gds-checksums: FAIL differs: {gds} is {checksum}, sign-off read {read} ({report})")
        failed = True
    else:
        print(f"gds-checksums: {gds} {checksum}, as sign-off read it ({report})")

if failed:
    sys.exit(1)
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"gds-checksums: wrote {args.out}")
