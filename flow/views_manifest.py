#!/usr/bin/env python3
# ============================================================================
# views_manifest.py  Manifest of the hand-off views
# ============================================================================
"""Write MANIFEST.tsv of the hand-off views: file, stage, corner, mode, size, SHA-256.

    python3 flow/views_manifest.py --root build/views --out build/views/MANIFEST.tsv \
        --entry 'julier_bb.v|finish (final.v)|-|all' ... \
        --proved julier_bb.v=PROOF_RECORD

Each entry is a path under the root with its source stage, corner and mode,
separated by '|'. A listed file that is missing or empty fails the script,
as does a file under the root that no entry lists (logs/ and work/ aside),
and a netlist whose hash differs from that of the file proved equal to the
RTL.
"""

import argparse
import hashlib
import os
import sys

UNLISTED_FOLDERS = ("logs", "work")
COLUMNS = ["file", "stage", "corner", "mode", "bytes", "sha256"]


def fail(message):
    print(f"views_manifest: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--entry", action="append", required=True, help="path|stage|corner|mode")
    parser.add_argument("--proved", action="append", default=[], help="path=file holding the proved SHA-256")
    arguments = parser.parse_args()

    root = arguments.root
    rows = []
    listed = set()
    for entry in arguments.entry:
        fields = entry.split("|")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            fail(f"entry '{entry}' is not path|stage|corner|mode")
        name = os.path.normpath(fields[0])
        if name in listed:
            fail(f"{name} is listed twice")
        listed.add(name)
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{path} is empty")
        rows.append([name, fields[1], fields[2], fields[3], str(size), sha256(path)])

    # Files that no entry lists, such as a view left from an earlier run
    manifest = os.path.normpath(os.path.relpath(arguments.out, root))
    unlisted = []
    for folder, subfolders, files in os.walk(root):
        relative = os.path.relpath(folder, root)
        if relative == ".":
            subfolders[:] = [name for name in subfolders if name not in UNLISTED_FOLDERS]
        for file_name in files:
            name = os.path.normpath(os.path.join(relative, file_name))
            if name not in listed and name != manifest:
                unlisted.append(name)
    if unlisted:
        fail(f"{len(unlisted)} files under {root} are not listed: {', '.join(sorted(unlisted)[:10])}")

    # Netlists proved equal to the RTL
    hashes = {row[0]: row[5] for row in rows}
    for item in arguments.proved:
        name, separator, record = item.partition("=")
        name = os.path.normpath(name)
        if not separator or name not in hashes:
            fail(f"--proved '{item}' does not name a listed file")
        if not os.path.isfile(record):
            fail(f"no proof record at {record}")
        with open(record) as file:
            words = file.read().split()
        if not words or len(words[0]) != 64:
            fail(f"{record} holds no SHA-256")
        if words[0] != hashes[name]:
            fail(f"{name} has SHA-256 {hashes[name]}, the proved netlist {words[0]}")
        print(f"views_manifest: {name} is the netlist proved equal to the RTL ({words[0][:16]})")

    for row in rows:
        if any("\t" in field or "\n" in field for field in row):
            fail(f"a field of {row[0]} holds a tab or a line break")
    with open(arguments.out, "w") as file:
        file.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"views_manifest: {len(rows)} files in {arguments.out}")


if __name__ == "__main__":
    main()
