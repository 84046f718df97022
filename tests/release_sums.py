#!/usr/bin/env python3
"""Checksums of a release's build, and their comparison with a committed list.

Binary results (databases, DEF, netlists, LEF, Liberty) are compared by SHA-256.
A GDS carries the time it was written, so it is compared as a layout: the digest
covers every cell by name, its instances and, layer by layer, its shapes, each
list sorted, and nothing else.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_sum(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu:.6f}\n".encode())
    layers = sorted(((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                     for index in layout.layer_indexes()))
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        digest.update(f"cell {cell.name}\n".encode())
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cell_inst}" for inst in cell.each_inst())
        for line in instances:
            digest.update(f"inst {line}\n".encode())
        for layer, datatype, index in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"layer {layer}/{datatype} {len(shapes)}\n".encode())
                for line in shapes:
                    digest.update(line.encode() + b"\n")
    return digest.hexdigest()


def entry_sum(kind, path):
    return layout_sum(path) if kind == "layout" else file_sum(path)


def read_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("sha256", "layout") or len(fields[1]) != 64:
            sys.exit(f"release_sums: FAIL {path} line {number} cannot be read: {line!r}")
        entries.append(tuple(fields))
    if not entries:
        sys.exit(f"release_sums: FAIL {path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write", help="print the list for the files of a build")
    write.add_argument("--root", required=True, type=Path, help="the build's project folder")
    write.add_argument("--file", action="append", default=[], help="a file compared byte for byte")
    write.add_argument("--layout", action="append", default=[], help="a GDS compared as a layout")
    check = sub.add_parser("check", help="compare a build with a list, and stop at the first difference")
    check.add_argument("--root", required=True, type=Path, help="the build's project folder")
    check.add_argument("--list", required=True, help="the committed list")
    args = parser.parse_args()

    if args.command == "write":
        for kind, names in (("sha256", args.file), ("layout", args.layout)):
            for name in names:
                print(f"{kind} {entry_sum(kind, args.root / name)} {name}")
        return

    entries = read_list(args.list)
    for kind, expected, name in entries:
        path = args.root / name
        if not path.is_file():
            sys.exit(f"release_sums: FAIL {name} is missing in {args.root}")
        found = entry_sum(kind, path)
        if found != expected:
            sys.exit(f"release_sums: FAIL {name} differs ({kind} {found}, listed {expected})")
        print(f"release_sums: {name} equals the list ({kind})")
    print(f"release_sums: PASS {len(entries)} files of {args.root} equal {args.list}")


if __name__ == "__main__":
    main()
