#!/usr/bin/env python3
# Patched source copy for the ECO
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
copied = ["rtl", "tb", "model", "verif", "design.json", "designs"]

# Copy the released sources
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in copied:
    source = pathlib.Path(name)
    if source.is_dir():
        shutil.copytree(source, out / name)
    else:
        shutil.copy2(source, out / name)
print(f"eco-source: copied {' '.join(copied)} to {out}")

# Apply each patch in order, and stop on the first that does not apply cleanly
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="", file=sys.stderr)
        print(f"eco-source: FAIL, {patch} does not apply cleanly", file=sys.stderr)
        sys.exit(1)
    print(f"eco-source: applied {patch}")


# Point the copy's design descriptions at the copy, from the project's root
def prefixed(path):
    return str(out / path)


for description in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
    design = json.loads(description.read_text())
    design["files"] = [prefixed(path) for path in design["files"]]
    design["inc"] = [prefixed(path) for path in design["inc"]]
    design["bench"]["files"] = [prefixed(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [prefixed(path) for path in design["bench"]["inc"]]
    design["model"] = prefixed(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(path).is_file():
            print(f"eco-source: FAIL, {description} names the missing file {path}", file=sys.stderr)
            sys.exit(1)
    description.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-source: wrote {description}")
