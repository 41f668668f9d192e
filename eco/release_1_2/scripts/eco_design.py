#!/usr/bin/env python3
"""Writes the design file of the ECO's patched copy.

The copy's sources keep their places under the copy's folder, so each path
of the release's design file that the copy holds gets the folder in front.
Test data and the documents stay where they are.
"""
import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "verif/", "model/")


def relocate(path, copy_dir):
    if path.startswith(COPIED):
        moved = f"{copy_dir}/{path}"
        if not Path(moved).is_file():
            sys.exit(f"eco_design: {moved} is missing from the copy")
        return moved
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [relocate(path, args.copy_dir) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, args.copy_dir) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], args.copy_dir)
    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
