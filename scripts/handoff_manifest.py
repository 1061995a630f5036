#!/usr/bin/env python3
"""Writes the manifest of one level's hand-off: each file with its size, checksum and time, and the run."""

import argparse
import datetime
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"handoff manifest: missing {', '.join(missing)}")
        return 1
    folder = os.path.dirname(os.path.abspath(args.out))
    lines = [f"hand-off of {args.level}",
             f"run: commit {args.commit}, {stamp(datetime.datetime.now().timestamp())}, {args.target}",
             f"{'file':32} {'bytes':>11}  {'written':23}  sha256"]
    for path in args.files:
        name = os.path.relpath(os.path.abspath(path), folder)
        lines.append(f"{name:32} {os.path.getsize(path):11d}  {stamp(os.path.getmtime(path)):23}  {digest(path)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
