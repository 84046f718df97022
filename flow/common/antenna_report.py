#!/usr/bin/env python3
"""Count the items of a KLayout report database, category by category, and fail on any."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()
    if not args.report.is_file():
        sys.exit(f"antenna: FAIL no report {args.report}")
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"antenna: FAIL {args.report} cannot be read: {error}")

    # Every category of the deck, and the items in each
    section = root.find("categories")
    categories = [] if section is None else [category.findtext("name") for category in section.iter("category")]
    if not categories:
        sys.exit(f"antenna: FAIL {args.report} holds no category")
    counts = dict.fromkeys(categories, 0)
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    for name, count in counts.items():
        if count:
            print(f"antenna: {count} items in {name}")
    total = sum(counts.values())
    print(f"antenna: {len(counts)} categories, {total} items in {args.report}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
