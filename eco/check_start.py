#!/usr/bin/env python3
"""ECO start check"""

import argparse
import hashlib
import os
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or fields[0] not in ("sha256", "layout") or len(fields[1]) != 64:
                sys.exit(f"start: {path}:{number} is not a kind, a SHA-256 sum and a path: {text}")
            if fields[0] == "sha256":
                sums[fields[2]] = fields[1].lower()
    if not sums:
        sys.exit(f"start: {path} lists no files")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", required=True)
    parser.add_argument("--only", action="append", default=[], metavar="PATH",
                        help="check only these listed files")
    parser.add_argument("--read", action="append", default=[], metavar="LISTED=ACTUAL",
                        help="read a listed file from another path")
    args = parser.parse_args()
    sums = read_sums(args.sums)

    # Choose the files and where to read them
    names = args.only or list(sums)
    for name in names:
        if name not in sums:
            sys.exit(f"start: {name} is not listed in {args.sums}")
    paths = {name: name for name in names}
    for item in args.read:
        listed, _, actual = item.partition("=")
        if listed not in paths or not actual:
            sys.exit(f"start: --read {item} names no file that is checked")
        paths[listed] = actual

    # Compare each file with its listed sum
    failed = 0
    for name in names:
        path = paths[name]
        if not os.path.isfile(path):
            print(f"start: {path} is missing")
            failed += 1
            continue
        actual = file_sum(path)
        if actual != sums[name]:
            print(f"start: {path} differs from release 1.3's {name}")
            print(f"start:   listed {sums[name]}")
            print(f"start:   found  {actual}")
            failed += 1
            continue
        print(f"start: {path} matches ({actual[:16]})")
    if failed:
        sys.exit(f"start: {failed} of {len(names)} files differ from {args.sums}, so the ECO does not start")
    print(f"start: all {len(names)} files match {args.sums}")


if __name__ == "__main__":
    main()
