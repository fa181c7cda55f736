"""Holds the wiring of routed DEF nets as fixed wiring, and takes the nets to route out.

hold BASE.def NETS.txt OUT.def ROUTE.txt CELLS.txt [PINS.txt [STOPS.txt]]
    Every other net with wiring keeps it as FIXED wiring, which the router does not rip up, and
    against which it checks every rule. Signal nets whose M1 or M2
    wires or lowest vias lie over a changed cell (CELLS.txt, "xmin ymin xmax ymax name" a line)
    lose their wiring instead, and so do those whose M2 wire ends on the bar of an SDFH scan pin
    at a routing-window edge away from the pin's access points (PINS.txt, from route_nets.tcl),
    and the nets of STOPS.txt, on which the router stopped with DRT-1231.
    ROUTE.txt lists them with the nets of NETS.txt.
pin_net BASE.def INSTANCE PIN
    Prints the net on one pin, with the instance named as the router names it.
markers CHECK.rpt ROUTED.txt BASE.def RIP.txt PAIRS.txt
    Reads the markers of a design rule check of the merged database and leaves those between
    held nets alone. Every net of ROUTED.txt (the nets routed so far) in a marker goes to
    RIP.txt, and each pair of it with a held or supply net of the marker to PAIRS.txt
    ("routed held signal|clock|supply type layer xmin ymin xmax ymax", DEF units).
clock_boxes BASE.def OUT.txt
    Writes the boxes of the M1 and M2 wires and lowest vias of the clock nets, which never move,
    so that added cells can be kept from under them.
guides GUIDES.txt NETS.txt OUT.txt
    Keeps the route guides of the listed nets.
extract ROUTED.def NETS.txt OUT.def
    Writes the entries of the listed nets, which must be the only regular nets of ROUTED.def.
"""

import bisect
import re
import sys

# default wire widths of the routing layers (asap7_tech_1x LEF, DEF units)
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    """Yields (name, first, last) for each '- name ... ;' entry between start and end."""
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield line.split()[1], first, index
        index += 1


def net_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def split_entry(lines, first, last):
    """Returns the text before the wiring and the wiring statements of one net entry."""
    text = " ".join(line.strip() for line in lines[first:last + 1])
    text = text[:-1].rstrip()
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text, []
    head = text[:match.start()].rstrip()
    wiring = text[match.end():]
    tail = ""
    rest = re.search(r" \+ (?!ROUTED)", wiring)
    if rest:
        tail = wiring[rest.start():]
        wiring = wiring[:rest.start()]
    return head + tail, [part.strip() for part in wiring.split(" NEW ")]


def cell_boxes(paths):
    boxes = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    boxes.append(tuple(int(value) for value in fields[:4]))
    return sorted(boxes)


def lower_shapes(statements):
    """Yields the boxes of M1 and M2 wires, patches and VIA12 and VIA23 landings."""
    for statement in statements:
        layer = statement.split()[0]
        if layer not in ("M1", "M2"):
            continue
        points = [group.split() for group in re.findall(r"\(([^)]*)\)", statement)]
        x, y = int(points[0][0]), int(points[0][1])
        if "RECT" in statement:
            offsets = [int(value) for value in points[1]]
            yield (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
        elif statement.split()[-1] in ("VIA12", "VIA23"):
            yield (x - 20, y - 20, x + 20, y + 20)
        elif len(points) >= 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            half = WIDTH[layer] // 2
            yield (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)


def crosses(shape, boxes, starts):
    first = bisect.bisect_left(starts, shape[0] - 5000)
    last = bisect.bisect_right(starts, shape[2])
    for box in boxes[first:last]:
        if box[0] < shape[2] and shape[0] < box[2] and box[1] < shape[3] and shape[1] < box[3]:
            return True
    return False


def scan_pin_ends(pins_file, wiring):
    """Nets whose frozen M2 wire ends on the M2 bar of an SDFH scan pin at the edge of a routing
    window, with no V1 via on an access point of that pin (the cause of DRT-1231)."""
    with open(pins_file) as handle:
        header = handle.readline().split()
        if header[:1] != ["window"]:
            raise SystemExit(f"def_wires: {pins_file} does not begin with the routing window")
        window = int(header[1])
        rows = [line.rstrip("\n").split(" ") for line in handle if line.strip()]
    found = set()
    for row in rows:
        if len(row) != 7:
            raise SystemExit(f"def_wires: unread pin line: {' '.join(row)}")
        inst, pin, net, x, y, points, bars = row
        if net not in wiring:
            continue
        x, y = int(x), int(y)
        access = {(x + int(point.split(",")[0]), y + int(point.split(",")[1])) for point in points.split(";") if point}
        boxes = [tuple(int(value) for value in bar.split(",")) for bar in bars.split(";") if bar]
        segments, landings = wiring[net]
        if access & landings:
            continue
        for x1, y1, x2, y2 in segments:
            for bx1, by1, bx2, by2 in boxes:
                if by1 <= y2 and y1 <= by2 and any(bx1 <= end <= bx2 and end % window == 0 for end in (x1, x2)):
                    found.add(net)
    return found


def m2_paths(statements):
    """The M2 path segments and the V1 via places of one net's wiring."""
    segments = []
    landings = set()
    for statement in statements:
        tokens = statement.split()
        points = [group.split() for group in re.findall(r"\(([^)]*)\)", statement)]
        x, y = int(points[0][0]), int(points[0][1])
        if tokens[-1] == "VIA12":
            landings.add((x, y))
        elif tokens[0] == "M2" and "RECT" not in tokens and not tokens[-1].startswith("VIA") and len(points) >= 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            segments.append((min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
    return segments, landings


def hold(base, nets_file, out, route_file, cells_file, pins_file=None, stops_file=None):
    lines = read_lines(base)
    routed = net_names(nets_file)
    boxes = cell_boxes([cells_file])
    starts = [box[0] for box in boxes]
    start, end = section(lines, "NETS")
    parsed = []
    for name, first, last in entries(lines, start, end):
        head, statements = split_entry(lines, first, last)
        parsed.append((name, first, last, head, statements))
    pin_ends = set()
    if pins_file:
        wiring = {name: m2_paths(statements) for name, _, _, head, statements in parsed
                  if statements and name not in routed and "+ USE CLOCK" not in head}
        pin_ends = scan_pin_ends(pins_file, wiring)
    if stops_file:
        pin_ends |= net_names(stops_file)
    kept = []
    over = []
    held = 0
    for name, first, last, head, statements in parsed:
        if not statements or name in routed:
            kept.append("\n".join(lines[first:last + 1]))
            continue
        clock = "+ USE CLOCK" in head
        if not clock and (name in pin_ends or any(crosses(shape, boxes, starts) for shape in lower_shapes(statements))):
            if name not in pin_ends:
                over.append(name)
            kept.append(head + " ;")
            continue
        text = "\n".join(lines[first:last + 1])
        if text.count("+ ROUTED") != 1:
            raise SystemExit(f"def_wires: net {name} has not one routed wiring")
        kept.append(text.replace("+ ROUTED", "+ FIXED"))
        held += 1
    output = lines[:start] + [f"NETS {len(kept)} ;"] + kept + lines[end:]
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    released = sorted(routed) + sorted(over) + sorted(pin_ends)
    with open(route_file, "w") as handle:
        handle.write("".join(name + "\n" for name in released))
    print(f"def_wires: {len(routed)} nets without wires, {len(over)} nets with wires over "
          f"{len(boxes)} changed cells and {len(pin_ends)} nets with wire ends on scan pins released, "
          f"{held} nets held as fixed wiring")


def markers(report, routed_file, base, rip_file, pairs_file):
    routed = net_names(routed_file)
    lines = read_lines(base)
    start, end = section(lines, "NETS")
    clocks = set()
    for name, first, last in entries(lines, start, end):
        if "+ USE CLOCK" in " ".join(lines[first:last + 1]):
            clocks.add(name)
    special_start, special_end = section(lines, "SPECIALNETS")
    supplies = {name for name, _, _ in entries(lines, special_start, special_end)}
    text = read_lines(report)
    rip = set()
    pairs = []
    counted = 0
    ignored = 0
    single = 0
    index = 0
    while index < len(text):
        line = text[index].strip()
        if not line.startswith("violation type:"):
            index += 1
            continue
        kind = line.split(":", 1)[1].strip()
        sources = text[index + 1].strip()
        box = text[index + 2].strip()
        if not sources.startswith("srcs:") or not box.startswith("bbox ="):
            raise SystemExit(f"def_wires: unread marker at line {index + 1} of {report}")
        index += 3
        nets = [token[4:] for token in sources.split()[1:] if token.startswith("net:")]
        match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", box)
        if not match:
            raise SystemExit(f"def_wires: unread marker box: {box}")
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        layer = match.group(5)
        if not any(net in routed for net in nets):
            ignored += 1
            continue
        # A marker between shapes of one net alone cannot be mended by routing that net against
        # the others, so it is left to sign-off's routing and DRC checks.
        if len(set(nets)) == 1:
            single += 1
            continue
        counted += 1
        for net in nets:
            if net in routed:
                rip.add(net)
        for net in nets:
            if net in routed:
                continue
            held = "supply" if net in supplies else "clock" if net in clocks else "signal"
            for other in nets:
                if other in routed:
                    pairs.append(f"{other} {net} {held} {kind.replace(' ', '_')} {layer} {x1} {y1} {x2} {y2}")
    with open(rip_file, "w") as handle:
        handle.write("".join(net + "\n" for net in sorted(rip)))
    with open(pairs_file, "w") as handle:
        handle.write("".join(pair + "\n" for pair in pairs))
    print(f"def_wires: {counted} markers on routed nets, {single} on one routed net only and "
          f"{ignored} between held nets left alone; "
          f"{len(rip)} routed nets to route again, {len(pairs)} with a held or supply net")


def extract(routed_def, nets_file, out):
    lines = read_lines(routed_def)
    routed = net_names(nets_file)
    start, end = section(lines, "NETS")
    found = []
    for name, first, last in entries(lines, start, end):
        if name not in routed:
            if "+ ROUTED" in " ".join(lines[first:last + 1]):
                raise SystemExit(f"def_wires: net {name} was routed but not listed")
            continue
        found.append("\n".join(lines[first:last + 1]))
    if len(found) != len(routed):
        raise SystemExit(f"def_wires: {len(found)} of {len(routed)} nets found")
    with open(out, "w") as handle:
        handle.write("\n".join(found) + "\n")
    print(f"def_wires: {len(found)} routed nets extracted")


def clock_boxes(base, out):
    lines = read_lines(base)
    start, end = section(lines, "NETS")
    boxes = []
    for name, first, last in entries(lines, start, end):
        head, statements = split_entry(lines, first, last)
        if "+ USE CLOCK" in head:
            boxes.extend(lower_shapes(statements))
    with open(out, "w") as handle:
        handle.write("".join(" ".join(str(value) for value in box) + "\n" for box in sorted(boxes)))
    print(f"def_wires: {len(boxes)} clock wire boxes on M1 and M2")


def guides(guides_file, nets_file, out):
    routed = net_names(nets_file)
    lines = read_lines(guides_file)
    kept = []
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        close = lines.index(")", index)
        if name in routed:
            kept.extend(lines[index:close + 1])
        index = close + 1
    with open(out, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def pin_net(base, instance, pin):
    lines = read_lines(base)
    start, end = section(lines, "NETS")
    wanted = f"( {instance} {pin} )"
    for name, first, last in entries(lines, start, end):
        if any(wanted in line for line in lines[first:last + 1]):
            print(name)
            return
    raise SystemExit(f"def_wires: no net on {instance} {pin}")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "pin_net" and len(sys.argv) == 5:
        pin_net(*sys.argv[2:])
    elif command == "hold" and len(sys.argv) in (7, 8, 9):
        hold(*sys.argv[2:])
    elif command == "markers" and len(sys.argv) == 7:
        markers(*sys.argv[2:])
    elif command == "clock_boxes" and len(sys.argv) == 4:
        clock_boxes(*sys.argv[2:])
    elif command == "guides" and len(sys.argv) == 5:
        guides(*sys.argv[2:])
    elif command == "extract" and len(sys.argv) == 5:
        extract(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
