# python3 scripts/meco_points.py DEF ROUTED_NETS CHECK_REPORT...
# One point in um for each DRC window (18 by 9 over the die) that holds a wire of a routed-again
# net or a marker of the merged check, as --point arguments for scripts/drc_windows.py.

import re
import sys

COLUMNS = 18
ROWS = 9


def main(def_path, routed_path, reports):
    routed = {line.strip() for line in open(routed_path) if line.strip()}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    step_x = (die[2] - die[0]) / units / COLUMNS
    step_y = (die[3] - die[1]) / units / ROWS
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    windows = {}
    found = set()
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in routed:
            continue
        found.add(match.group(1))
        previous = None
        wiring = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", wiring):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            point = (x / units, y / units)
            windows.setdefault((int(point[0] // step_x), int(point[1] // step_y)), ("net", point))
    missing = routed - found
    if missing:
        sys.exit(f"meco_points: {len(missing)} routed nets not in {def_path}, such as {sorted(missing)[0]}")
    markers = 0
    for report in reports:
        for box in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(report).read()):
            x1, y1, x2, y2 = (float(value) for value in box)
            point = ((x1 + x2) / 2, (y1 + y2) / 2)
            windows.setdefault((int(point[0] // step_x), int(point[1] // step_y)), ("marker", point))
            markers += 1
    print(f"# {len(routed)} routed nets and {markers} markers in {len(windows)} windows", file=sys.stderr)
    for (column, row), (kind, (x, y)) in sorted(windows.items()):
        print(f"--point {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
