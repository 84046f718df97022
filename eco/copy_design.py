#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import sys
from pathlib import Path

# folders that the copy holds, patched
COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, root):
    return f"{root}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description="Write a design JSON whose sources, bench and cases lie in the patched copy.")
    parser.add_argument("design", type=Path, help="the project's design JSON")
    parser.add_argument("out", type=Path, help="the copy's design JSON")
    parser.add_argument("--root", required=True, help="the copy, relative to the project root")
    parser.add_argument("--run", action="append", default=[], help="a run to add to the bench's list")
    args = parser.parse_args()

    # point the sources, the model and the bench into the copy
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["model"] = moved(design["model"], args.root)
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["data"] = [moved(path, args.root) for path in bench["data"]]

    # The bench reads its cases relative to the project root, so the copy's
    # folder is given as a define.
    bench["defines"] = {"DCB_CASES": f'"{args.root}/tests/cases"'}

    # add the new runs
    for run in args.run:
        if not (Path(args.root) / "tests" / "cases" / run / "control.hex").exists():
            sys.exit(f"copy_design: the copy has no cases of run {run}")
        if f"+test={run}" not in bench["plusargs"]:
            bench["plusargs"].append(f"+test={run}")

    # every named file must be in place
    missing = [path for path in [*design["files"], design["model"], *bench["files"], *bench["data"]]
               if not Path(path).exists()]
    if missing:
        sys.exit(f"copy_design: {len(missing)} named files are missing, first {missing[0]}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {args.out}: {len(design['files'])} sources, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
