#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def read_paths(report):
    if not report.is_file():
        sys.exit(f"ERROR: {report} does not exist")
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"ERROR: a path in {report} has no startpoint, endpoint, group or slack")
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "text": block.rstrip(),
        })
    if not paths:
        sys.exit(f"ERROR: {report} holds no path")
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="signoff's out folder of a whole run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = pathlib.Path(args.out) / "timing"

    worst_setup = None
    for mode in ("func", "shift"):
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            paths = read_paths(timing / mode / corner / f"{check}.rpt")
            if mode == "func" and check == "setup":
                worst_setup = paths[0]
            print(f"{check} in {mode} at {corner}, worst {min(args.count, len(paths))} of the reported paths")
            print(f"  {'slack (ns)':>10}  {'group':<14} startpoint -> endpoint")
            for path in paths[:args.count]:
                print(f"  {path['slack']:10.4f}  {path['group']:<14} {path['start']} -> {path['end']}")
            print()

    print(f"worst setup path in func at {SLOW}, with its clock paths")
    for line in worst_setup["text"].splitlines():
        print("  " + line)


if __name__ == "__main__":
    main()
