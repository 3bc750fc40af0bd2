#!/usr/bin/env python3
# Content stamp for make

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    # Hash settings and file contents
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {args.stamp}: input {path} is missing")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the content changed
    # Make then sees a new date only on a real change, so an edit that leaves a file as it was rebuilds nothing.
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old == line:
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: {args.stamp} {'changed' if old else 'new'}")


if __name__ == "__main__":
    main()
