"""Lists the three worst setup paths (SS) and hold paths (FF) of each mode from the timing
reports of a sign-off run, with start point, end point and slack.

worst_paths.py RUN_FOLDER [COUNT]
"""

import pathlib
import re
import sys


def paths(report):
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1].strip()
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            if start is None or end is None:
                raise SystemExit(f"worst_paths: slack without start or end point in {report}")
            found.append((float(line.split()[0]), start, end))
            start = end = None
    if not found:
        raise SystemExit(f"worst_paths: no path in {report}")
    return sorted(found)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = pathlib.Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    modes = sorted(path.name for path in folder.iterdir() if path.is_dir())
    if not modes:
        raise SystemExit(f"worst_paths: no mode under {folder}")
    print("| Mode | Check | Corner | Start point | End point | Slack (ps) |")
    print("|---|---|---|---|---|---|")
    for mode in modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = folder / mode / corner / f"{check}.rpt"
            if not report.exists():
                raise SystemExit(f"worst_paths: {report} is missing")
            for slack, start, end in paths(report)[:count]:
                print(f"| {mode} | {check} | {corner} | {start} | {end} | {slack * 1000:.1f} |")


if __name__ == "__main__":
    main()
