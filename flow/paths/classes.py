#!/usr/bin/env python3
"""Sort the failing endpoints of a flat timing run into classes by start and end."""

import argparse
import csv
import re
import sys

# class, start pattern, end pattern, cause
CLASSES = (
    ("SRAM read", r"u_banks\.u_(v|md)buf\d\.u_sram/A_DOUT", r".",
     "the macro's clock to data out (7.35 ns at the slow corner) exceeds the period"),
    ("video writer classify", r"u_writer\.", r".",
     "the stream line compares decide the write address, the bank's count and the sticky events in one cycle"),
    ("key blend", r"u_merge\.out_inv|u_merge\.", r"u_blend\.",
     "a 10 by 10 multiply, a 23-bit add and the saturation between C1 and C2"),
    ("line reader shaper", r"u_reader\.", r"u_reader\.layer_",
     "the bank select of the read word and the key shaper's multiply in one cycle"),
    ("setup engine multiply-add", r"u_setup_engine\.", r"u_setup_engine\.",
     "the operand select and a 32 by 8 multiply in one cycle"),
    ("west ports", r"^(layer\d_t|ref_)", r".",
     "5.0 ns outside leaves 1.367 ns inside, through the station's skid select"),
    ("edge walker step", r"u_setup\.word_hop|u_walker\.", r"u_walker\.|u_banks\.depth_addr",
     "the step select and a 16-bit add with the carry in one cycle"),
    ("scan half cycle", r"scan_lockup_", r"SCD",
     "the lockup latch launches on the falling edge, so the next partition's first scan flop has half a period"),
)


def normal(name):
    name = re.sub(r"u_layer\d", "u_layerN", name)
    return re.sub(r"\[\d+\]|\$_\w+", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("failing", help="failing_setup.tsv of flow/paths/paths.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.failing) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    found = {name: [] for name, *_ in CLASSES}
    unsorted = []
    for row in rows:
        for name, start, end, _ in CLASSES:
            if re.search(start, row["start"]) and re.search(end, row["end"]):
                found[name].append(row)
                break
        else:
            unsorted.append(row)

    # write the table, worst class first
    lines = [f"{len(rows)} failing endpoints", "",
             "class\tendpoints\tworst ns\tworst start\tworst end\tcause"]
    ranked = sorted((rows_ for rows_ in found.items() if rows_[1]), key=lambda item: float(item[1][0]["slack"]))
    causes = {name: cause for name, _, _, cause in CLASSES}
    for name, members in ranked:
        worst = members[0]
        lines.append("\t".join([name, str(len(members)), f"{float(worst['slack']):.3f}",
                                normal(worst["start"]), normal(worst["end"]), causes[name]]))
    for row in unsorted:
        lines.append("\t".join(["unsorted", "1", f"{float(row['slack']):.3f}", row["start"], row["end"], "-"]))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unsorted:
        sys.exit(f"classes: FAIL {len(unsorted)} failing endpoints fit no class")
    print(f"classes: every one of {len(rows)} failing endpoints sorted into {len(ranked)} classes")


if __name__ == "__main__":
    main()
