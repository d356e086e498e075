#!/usr/bin/env python3
"""Patched copy of the sources for a functional change."""

import argparse
import json
import os
import shutil
import subprocess
import sys

# The documents come along, so that a patch can give the change in the copy's specification and interface
SOURCE_FOLDERS = ("rtl", "tb", "model", "tests", "doc")


def fail(message):
    print(f"eco_copy: {message}", file=sys.stderr)
    sys.exit(1)


def relocate(value, prefix):
    """Give every path of the design file that lies in a source folder the copy's prefix."""
    if isinstance(value, str):
        head = value.split("/", 1)[0]
        return f"{prefix}/{value}" if head in SOURCE_FOLDERS or value.startswith("design.json") else value
    if isinstance(value, list):
        return [relocate(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the released sources")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, in order")
    args = parser.parse_args()

    if not args.patches:
        fail("no patch given (ECO_PATCHES)")
    for path in [args.design, *args.patches]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Copy the sources and the design file
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for folder in SOURCE_FOLDERS:
        shutil.copytree(folder, os.path.join(args.out, folder), symlinks=True)
    shutil.copy(args.design, os.path.join(args.out, "design.json"))
    print(f"eco_copy: copied {', '.join(SOURCE_FOLDERS)} and {args.design} into {args.out}")

    # Apply the patches, which may change the design file as well
    for patch in args.patches:
        print(f"eco_copy: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", args.out],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

    # Write the test cases from the patched model
    print("eco_copy: writing the test cases from the patched model")
    log_path = os.path.join(os.path.dirname(os.path.abspath(args.out)), "gen_cases.log")
    with open(log_path, "w") as log:
        result = subprocess.run([sys.executable, os.path.join(args.out, "model", "gen_cases.py")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the patched model failed to write the cases, see {log_path}")

    # Point the copy's design file at the copy
    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    design = relocate(design, args.out.rstrip("/"))
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: {len(args.patches)} patches applied, design file {args.out}/design.json")


if __name__ == "__main__":
    main()
