#!/usr/bin/env python3
"""Write the manifest of the hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys

RECORD_SUFFIX = ".source"
COLUMNS = ("kind", "file", "sha256", "bytes", "target", "script", "source", "note", "written_at")


def fail(message):
    sys.exit(f"manifest: FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def read_record(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) != 1:
        fail(f"{path} holds {len(lines)} lines, not one")
    fields = lines[0].split("\t")
    if len(fields) != 5 or not all(fields):
        fail(f"{path} is not a line of target, script, source, note and commit: {lines[0]!r}")
    commit = fields[4].split()
    if len(commit) not in (1, 2) or len(commit[0]) != 40 or commit[1:] not in ([], ["dirty"]):
        fail(f"{path} names no commit: {fields[4]!r}")
    return fields


def source_state(path):
    if not git("ls-files", "--", path).strip():
        return "not in the commit"
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path])
    if changed.returncode not in (0, 1):
        fail(f"git diff could not compare {path}")
    return "as committed" if changed.returncode == 0 else "changed since the commit"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--records", required=True, help="folder of the records and run logs")
    parser.add_argument("--files", nargs="+", required=True, help="hand-off files, relative to the folder")
    parser.add_argument("--sources", nargs="+", required=True, help="committed files that the views were made from")
    parser.add_argument("--allow-dirty", action="store_true",
                        help="let views written from a work tree with changes through")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the folder against the list of files
    out_name = os.path.basename(args.out)
    records_name = os.path.relpath(args.records, args.folder)
    expected = set(args.files)
    present = set(os.listdir(args.folder)) - {out_name, out_name + ".part", records_name}
    missing = sorted(expected - present)
    if missing:
        fail(f"{len(missing)} files missing from {args.folder}: {', '.join(missing)}")
    unexpected = sorted(present - expected)
    if unexpected:
        fail(f"{len(unexpected)} files in {args.folder} that the hand-off does not list: {', '.join(unexpected)}")
    recorded = {name[: -len(RECORD_SUFFIX)] for name in os.listdir(args.records) if name.endswith(RECORD_SUFFIX)}
    if recorded - expected:
        fail(f"records of files that the hand-off does not list: {', '.join(sorted(recorded - expected))}")

    # Hash the views
    rows = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        record = os.path.join(args.records, name + RECORD_SUFFIX)
        if not os.path.exists(record):
            fail(f"{name} has no record {record}")
        target, script, source, note, written_at = read_record(record)
        rows.append(("view", name, sha256(path), str(os.path.getsize(path)), target, script, source, note, written_at))
        print(f"manifest: {name} from {written_at[:12]}{' with changes in the tree' if written_at.endswith('dirty') else ''}")

    # Hash the committed sources and the run records
    for path in args.sources:
        if not os.path.isfile(path):
            fail(f"source {path} is missing")
        rows.append(("source", path, sha256(path), str(os.path.getsize(path)), "", "", "", source_state(path), ""))
    for name in sorted(os.listdir(args.records)):
        if name.endswith(RECORD_SUFFIX):
            continue
        path = os.path.join(args.records, name)
        rows.append(("record", os.path.join(records_name, name), sha256(path), str(os.path.getsize(path)),
                     "", "", "", "run log or run record", ""))

    # Name the commit and what the tree holds beside it
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]
    tree = "clean" if not changes else "dirty: " + ", ".join(line.strip() for line in changes)
    written = sorted({row[8] for row in rows if row[0] == "view"})
    dirty = [row[1] for row in rows if row[0] == "view" and row[8].endswith("dirty")]
    if (dirty or changes) and not args.allow_dirty:
        fail(f"{len(dirty)} views were written from a work tree with changes and the tree now holds "
             f"{len(changes)} changes: commit them and write the views again")

    header = [
        "# Hand-off manifest of irc_slice and irc_top",
        "# Written by scripts/handoff_manifest.py for make handoff",
        f"# commit {commit}",
        f"# work tree {tree}",
        f"# views written at {', '.join(written)}",
        "\t".join(COLUMNS),
    ]
    with open(args.out + ".part", "w") as stream:
        stream.write("\n".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(args.out + ".part", args.out)
    kinds = [row[0] for row in rows]
    print(f"manifest: {kinds.count('view')} views, {kinds.count('source')} sources and "
          f"{kinds.count('record')} records at {commit[:12]}, work tree {'clean' if not changes else 'dirty'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
