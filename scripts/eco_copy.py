#!/usr/bin/env python3
"""Patched copy of the design for an ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--copy", nargs="*", default=["rtl", "tb", "tests"],
                        help="folders copied beside the design's files")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = list(design["files"]) + list(design["bench"]["files"])
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        sys.exit(f"eco_copy: FAIL, missing design files {missing}")

    # apply the patches in a scratch copy, so that a failing patch leaves the last copy alone
    with tempfile.TemporaryDirectory() as scratch:
        for folder in args.copy:
            shutil.copytree(folder, os.path.join(scratch, folder), symlinks=True)
        for patch in args.patches:
            print(f"eco_copy: applying {patch}")
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                     "-d", scratch, "-i", os.path.abspath(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout:
                sys.exit(f"eco_copy: FAIL, {patch} does not apply exactly:\n{result.stdout}{result.stderr}")

        # write only what changed, so that dates follow content
        written = 0
        for root, _, names in os.walk(scratch):
            for name in names:
                source = os.path.join(root, name)
                relative = os.path.relpath(source, scratch)
                target = os.path.join(args.out, relative)
                data = open(source, "rb").read()
                if os.path.isfile(target) and open(target, "rb").read() == data:
                    continue
                os.makedirs(os.path.dirname(target), exist_ok=True)
                with open(target, "wb") as handle:
                    handle.write(data)
                written += 1

    # describe the copy with paths from the project's root
    patched = dict(design)
    patched["files"] = [os.path.join(args.out, f) for f in design["files"]]
    patched["bench"] = dict(design["bench"])
    patched["bench"]["files"] = [os.path.join(args.out, f) for f in design["bench"]["files"]]
    text = json.dumps(patched, indent=2) + "\n"
    target = os.path.join(args.out, "design.json")
    if not (os.path.isfile(target) and open(target).read() == text):
        with open(target, "w") as handle:
            handle.write(text)
        written += 1
    print(f"eco_copy: {args.out} holds the patched design, {written} files rewritten")


if __name__ == "__main__":
    main()
