#!/usr/bin/env python3
"""Patched copy of the frozen sources"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def fail(message):
    print(f"eco-source: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    patch = Path(args.patch)
    if not patch.is_file():
        fail(f"missing {patch}")

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        elif source.is_file():
            shutil.copy2(source, out / name)
        else:
            fail(f"missing {source}")
    print(f"eco-source: copied {', '.join(COPIED)} to {out}")

    # Apply the patch, refusing any fuzz or rejected hunk
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(out), "-i", str(patch.resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch} does not apply to the frozen sources")
    if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        fail("the patch left rejected or original files")

    # Point the copy's design description at the patched files
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [str(out / name) for name in design["bench"]["data"]]
    design["model"] = str(out / design["model"])
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not Path(name).exists():
            fail(f"the patched design names {name}, which does not exist")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-source: {design_path} names {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs")
    print("eco-source: PASS")


if __name__ == "__main__":
    main()
