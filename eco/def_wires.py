"""Moves the wiring of routed DEF nets into SPECIALNETS, and takes the newly routed nets out.

hold BASE.def NETS.txt OUT.def ROUTE.txt PATCHES.txt [CELLS.txt...]
    Every net with wiring, except those listed in NETS.txt (one name a line), becomes a special
    net whose wiring is the same set of shapes. The router then treats it as fixed and never
    rebuilds its connections to pins. Signal nets whose M1 or M2 wires or lowest vias lie over a
    changed cell (CELLS.txt, "xmin ymin xmax ymax name" a line) lose their wiring instead, and
    ROUTE.txt lists them with the nets of NETS.txt. Each line of PATCHES.txt ("net layer xmin
    ymin xmax ymax", DEF units) adds a shape to a held net or a supply net in OUT.def only.
markers CHECK.rpt ROUTED.txt BASE.def RIP.txt PAIRS.txt
    Reads the markers of a design rule check of the merged database and leaves those between
    held nets alone. Every net of ROUTED.txt (the nets routed so far) in a marker goes to
    RIP.txt, and each pair of it with a held or supply net of the marker to PAIRS.txt
    ("routed held signal|clock|supply type layer xmin ymin xmax ymax", DEF units).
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
VIA_TOP = {f"VIA{low}{low + 1}": f"M{low + 1}" for low in range(1, 9)}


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


def special_wiring(statements, net):
    """Turns regular wiring statements into special ones with explicit widths and extensions."""
    result = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        tokens = [token for token in tokens[1:] if token != "TAPER"]
        width = WIDTH[layer]
        if "RECT" in tokens:
            x, y = int(tokens[1]), int(tokens[2])
            offsets = [int(value) for value in tokens[tokens.index("RECT") + 2:][:4]]
            x1, y1, x2, y2 = x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]
            if (y2 - y1) % 2 == 0 and (x2 - x1 >= y2 - y1 or (x2 - x1) % 2):
                result.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} * 0 )")
            elif (x2 - x1) % 2 == 0:
                result.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( * {y2} 0 )")
            else:
                raise SystemExit(f"def_wires: net {net} has a patch with odd sides: {statement}")
            continue
        points = []
        via = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
            elif tokens[index] in VIA_TOP:
                if via is not None or index != len(tokens) - 1:
                    raise SystemExit(f"def_wires: net {net} has an unexpected via: {statement}")
                via = tokens[index]
                index += 1
            else:
                raise SystemExit(f"def_wires: net {net} has an unread token {tokens[index]}: {statement}")
        parts = []
        for point in points:
            x, y = point[0], point[1]
            extension = point[2] if len(point) > 2 else str(width // 2)
            parts.append(f"( {x} {y} {extension} )")
        if via is not None:
            if len(points) != 1:
                raise SystemExit(f"def_wires: net {net} has a via after a segment: {statement}")
            parts = [f"( {points[0][0]} {points[0][1]} )", via]
        elif len(points) != 2:
            raise SystemExit(f"def_wires: net {net} has a path of {len(points)} points: {statement}")
        result.append(f"{layer} {width} " + " ".join(parts))
    return result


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


def read_patches(path):
    patches = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                patches.setdefault(fields[0], []).append((fields[1], *(int(value) for value in fields[2:6])))
    return patches


def patch_wiring(patches):
    """Special wiring statements for keep-out boxes, each at least 2 units wide and even."""
    result = []
    for layer, x1, y1, x2, y2 in patches:
        if x2 - x1 < 2:
            x1, x2 = x1 - 1, x2 + 1
        if y2 - y1 < 2:
            y1, y2 = y1 - 1, y2 + 1
        x2 += (x2 - x1) % 2
        y2 += (y2 - y1) % 2
        if x2 - x1 >= y2 - y1:
            result.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} * 0 )")
        else:
            result.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( * {y2} 0 )")
    return result


def hold(base, nets_file, out, route_file, patches_file, *cell_files):
    lines = read_lines(base)
    routed = net_names(nets_file)
    patches = read_patches(patches_file)
    boxes = cell_boxes(cell_files)
    starts = [box[0] for box in boxes]
    start, end = section(lines, "NETS")
    kept = []
    moved = []
    released = []
    patched = 0
    for name, first, last in entries(lines, start, end):
        head, statements = split_entry(lines, first, last)
        if not statements or name in routed:
            kept.append("\n".join(lines[first:last + 1]))
            continue
        clock = "+ USE CLOCK" in head
        if not clock and any(crosses(shape, boxes, starts) for shape in lower_shapes(statements)):
            released.append(name)
            kept.append(head + " ;")
            continue
        head = re.sub(r" \+ NONDEFAULTRULE \S+", "", head)
        wiring = special_wiring(statements, name) + patch_wiring(patches.get(name, []))
        patched += len(patches.get(name, []))
        moved.append(f"{head}\n  + ROUTED " + "\n    NEW ".join(wiring) + " ;")
    special_start, special_end = section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(moved)} ;")
    # keep-out boxes on the supply nets go in as further routed groups of their entries
    for name, first, last in entries(lines, special_start, special_end):
        entry = lines[first:last + 1]
        if name in patches:
            text = entry[-1].rstrip()
            entry[-1] = text[:-1] + "".join(f"\n  + ROUTED {statement}" for statement in
                                            patch_wiring(patches[name])) + " ;"
            patched += len(patches[name])
        output.extend(entry)
    output.extend(moved)
    output.extend(lines[special_end:start])
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[end:])
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    with open(route_file, "w") as handle:
        handle.write("\n".join(sorted(routed) + sorted(released)) + "\n")
    print(f"def_wires: {len(routed)} nets without wires, {len(released)} nets with wires over "
          f"{len(boxes)} changed cells released, {len(moved)} nets held as special wiring, "
          f"{patched} keep-out boxes")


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
    print(f"def_wires: {counted} markers on routed nets, {ignored} between held nets left alone; "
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


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "hold" and len(sys.argv) >= 7:
        hold(*sys.argv[2:])
    elif command == "markers" and len(sys.argv) == 7:
        markers(*sys.argv[2:])
    elif command == "guides" and len(sys.argv) == 5:
        guides(*sys.argv[2:])
    elif command == "extract" and len(sys.argv) == 5:
        extract(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
