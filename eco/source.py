#!/usr/bin/env python3
# =============================================================================
# source.py
# Patched copy of the RTL and bench with its design file
# =============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
design = json.loads(pathlib.Path(args.design).read_text())

# Copy
if out.exists():
    shutil.rmtree(out)
sources = design["files"] + design["bench"]["files"]
for name in sources:
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(name, target)

# Patches
# A patch that does not apply exactly, with no fuzz and no offset, stops the
# copy, since it was written against other released files.
for patch in args.patches:
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
         "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"source.py: {patch} does not apply to the released files:\n{result.stderr}")

# Design file
copy = dict(design)
copy["files"] = [str(out / name) for name in design["files"]]
copy["bench"] = dict(design["bench"])
copy["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(copy, indent=2) + "\n")
print(f"source.py: {len(sources)} files in {out}, {len(args.patches)} patches applied")
