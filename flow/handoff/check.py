#!/usr/bin/env python3
"""Hand-off check"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("timing.tcl")
LINE = re.compile(r"^timing: (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)


def check_manifest(folder):
    manifest = folder / "MANIFEST"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    faults = []
    listed = 0
    for line in manifest.read_text().splitlines():
        digest, name = line.split(None, 1)
        listed += 1
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is listed in MANIFEST but missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            faults.append(f"{name} differs from its MANIFEST checksum")
    print(f"handoff-check: MANIFEST lists {listed} files, {len(faults)} missing or changed")
    return faults


def time_level(sta, folder, level, mode, corner, threads, log_dir):
    env = dict(os.environ, HANDOFF_DIR=str(folder), HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
               HANDOFF_CORNER=corner)
    command = [*sta.split(), "-no_init", "-threads", str(threads), "-exit", str(SCRIPT)]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None, "timed out after 900 s"
    log = log_dir / f"{level}_{mode}_{corner}.log"
    log.write_text(run.stdout + run.stderr)
    found = LINE.search(run.stdout)
    if run.returncode != 0 or not found:
        return None, f"the timing session failed (exit {run.returncode}, log {log})"
    return (float(found.group(4)), float(found.group(5))), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--sta", default="sta", help="timer command")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--log-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()

    folder = args.folder
    args.log_dir.mkdir(parents=True, exist_ok=True)
    faults = check_manifest(folder)

    # Every level with a sign-off reference, every mode with an SDC
    references = sorted((folder / "reference").glob("*.json"))
    if not references:
        faults.append("the folder holds no sign-off reference")
    jobs = []
    for path in references:
        reference = json.loads(path.read_text())
        level = reference["level"]
        modes = sorted({key.split("/")[0] for key in reference["slack"]})
        for mode in modes:
            for corner in args.corners.split():
                if not (folder / "sdc" / f"{level}_{mode}_{corner}.sdc").is_file():
                    faults.append(f"sdc/{level}_{mode}_{corner}.sdc is missing")
                jobs.append((level, mode, corner, reference["slack"][f"{mode}/{corner}"]))

    # Time each level, mode and corner in a session of its own
    passed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(time_level, args.sta, folder, level, mode, corner, args.threads, args.log_dir):
                   (level, mode, corner, signed) for level, mode, corner, signed in jobs}
        for future in concurrent.futures.as_completed(futures):
            level, mode, corner, signed = futures[future]
            result, problem = future.result()
            name = f"{level} {mode} {corner}"
            if problem:
                faults.append(f"{name}: {problem}")
                print(f"handoff-check: {name}: FAIL, {problem}")
                continue
            setup, hold = result
            setup_gap = abs(setup - signed["setup_ns"]) * 1000
            hold_gap = abs(hold - signed["hold_ns"]) * 1000
            verdict = "ok" if max(setup_gap, hold_gap) <= args.tolerance_ps else "FAIL"
            print(f"handoff-check: {name}: setup {setup:+.4f} ns (sign-off {signed['setup_ns']:+.4f}, "
                  f"{setup_gap:.2f} ps apart), hold {hold:+.4f} ns (sign-off {signed['hold_ns']:+.4f}, "
                  f"{hold_gap:.2f} ps apart): {verdict}")
            if verdict == "ok":
                passed += 1
            else:
                faults.append(f"{name} is more than {args.tolerance_ps} ps from sign-off")

    for fault in faults:
        print(f"handoff-check: FAIL {fault}")
    print(f"handoff-check: {passed} passed, {len(jobs) - passed} failed")
    if faults or not jobs:
        print("handoff-check: FAIL")
        sys.exit(1)
    print("handoff-check: PASS")


if __name__ == "__main__":
    main()
