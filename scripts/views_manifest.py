#!/usr/bin/env python3
# ============================================================================
# views_manifest.py - manifest of the hand-off views
# ============================================================================
"""Write or check MANIFEST.txt: size and sha256 of each view, and the commit."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def views(folder):
    return sorted(path for path in folder.iterdir() if path.is_file() and path.name != MANIFEST)


def write(folder):
    rows = [(path.name, path.stat().st_size, digest(path)) for path in views(folder)]
    width = max(len(name) for name, _, _ in rows)
    lines = [f"commit {commit()}", "", f"{'file':<{width}}  {'bytes':>10}  sha256"]
    lines += [f"{name:<{width}}  {size:>10}  {sha}" for name, size, sha in rows]
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"views: manifest of {len(rows)} files at commit {lines[0].split()[1]}")


def check(folder, same):
    text = (folder / MANIFEST).read_text()
    lines = text.splitlines()
    failures = []
    if not lines or not lines[0].startswith("commit ") or len(lines[0].split()) != 2:
        failures.append("the manifest names no commit")
    listed = {}
    for line in lines[3:]:
        fields = line.split()
        if len(fields) != 3:
            failures.append(f"unreadable line: {line}")
            continue
        listed[fields[0]] = (int(fields[1]), fields[2])
    present = {path.name: path for path in views(folder)}
    for name in sorted(set(listed) | set(present)):
        if name not in present:
            failures.append(f"{name} is listed but missing")
        elif name not in listed:
            failures.append(f"{name} is not listed")
        elif (present[name].stat().st_size, digest(present[name])) != listed[name]:
            failures.append(f"{name} differs from its entry")
    for pair in same:
        name, source = pair.split("=", 1)
        if name in listed and digest(source) != listed[name][1]:
            failures.append(f"{name} is no longer a copy of {source}")
    for failure in failures:
        print(f"views-check: FAIL {failure}")
    if failures:
        return 1
    print(f"views-check: manifest of {len(listed)} files matches, {lines[0]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--same", action="append", default=[], metavar="NAME=FILE",
                        help="a listed view that must still equal FILE")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder)
        return 0
    return check(arguments.folder, arguments.same)


if __name__ == "__main__":
    sys.exit(main())
