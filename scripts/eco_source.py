#!/usr/bin/env python3
"""Patched copy of the released source for an ECO."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# copy the released source
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the patched copy")
parser.add_argument("--design", default="design.json")
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "sim"):
    shutil.copytree(folder, out / folder)
print(f"eco source: released rtl, tb and sim copied to {out}")

# apply the patches in order, failing on any rejected or fuzzy hunk
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco source: {patch} does not apply")
    print(f"eco source: applied {patch}")

# point the design description at the copy
design = json.loads(pathlib.Path(args.design).read_text())


def moved(path):
    return str(out / path) if path.split("/")[0] in ("rtl", "tb", "sim") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
files = (out / "tb" / "files.f")
files.write_text("".join(moved(line) + "\n" for line in files.read_text().split()))
print(f"eco source: {out / 'design.json'} written")
