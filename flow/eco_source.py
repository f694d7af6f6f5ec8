#!/usr/bin/env python3
"""Copy the sources of release 1.0 and apply an ECO's patches to the copy."""
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def prefixed(path, folder):
    return os.path.join(folder, path)


def main():
    patch_dir, out_dir = sys.argv[1], sys.argv[2]
    if os.path.exists(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(out_dir, name), ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(name, out_dir)

    # PATCHES
    # In name order, each must apply exactly, without fuzz
    patches = sorted(name for name in os.listdir(patch_dir) if name.endswith(".patch"))
    if not patches:
        sys.exit(f"eco source: no patch in {patch_dir}")
    for name in patches:
        with open(os.path.join(patch_dir, name)) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                     "-d", out_dir], stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco source: {name} does not apply")
        print(f"eco source: {name} applied")

    # DESIGN DESCRIPTION
    # Sign-off runs from the project's root, so the copy's paths are named from there
    path = os.path.join(out_dir, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(name, out_dir) for name in design["files"]]
    design["bench"]["files"] = [prefixed(name, out_dir) for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefixed(name, out_dir) for name in design["bench"]["data"]]
    design["model"] = prefixed(design["model"], out_dir)
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not os.path.exists(name):
            sys.exit(f"eco source: {name} is named in design.json and missing")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco source: {out_dir} holds release 1.0's sources with {len(patches)} patches")


if __name__ == "__main__":
    main()
