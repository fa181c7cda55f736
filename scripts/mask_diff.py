# python3 scripts/mask_diff.py BEFORE.def AFTER.def
# The routing and cut layers whose wiring differs between two DEFs of one block, with the nets
# that differ on each. Regular and special wiring are compared net by net as sets of segments
# and vias, and a via counts on its cut layer and on both metal layers that it lands on.

import re
import sys
from collections import defaultdict


def wiring(path):
    text = open(path).read()
    shapes = defaultdict(lambda: defaultdict(set))
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        body = text[start:text.index(f"\nEND {section}", start)]
        for entry in body.split(";"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                previous = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = previous[0] if values[0] == "*" else values[0]
                        y = previous[1] if values[1] == "*" else values[1]
                        previous = (x, y)
                        points.append((x, y))
                        index = close + 1
                    elif token in ("RECT", "MASK", "SHAPE", "STYLE"):
                        index += 1
                    elif re.match(r"^[A-Za-z]", token) and previous is not None:
                        # a via's landing shapes are on the metal layers below and above its cut
                        cut = re.match(r"^VIA(\d)(\d)", token)
                        layers = [f"V{cut.group(1)}", f"M{cut.group(1)}", f"M{cut.group(2)}"] if cut else [token]
                        for via_layer in layers:
                            shapes[via_layer][name].add((token, previous))
                        index += 1
                    else:
                        index += 1
                for first, second in zip(points, points[1:]):
                    shapes[layer][name].add((first, second))
    return shapes


def main(before_path, after_path):
    before = wiring(before_path)
    after = wiring(after_path)
    changed = []
    for layer in sorted(set(before) | set(after)):
        nets = set(before.get(layer, {})) | set(after.get(layer, {}))
        differ = sorted(net for net in nets if before.get(layer, {}).get(net, set()) != after.get(layer, {}).get(net, set()))
        if differ:
            changed.append(layer)
            print(f"{layer}: {len(differ)} nets differ, such as {' '.join(differ[:4])}")
    print(f"changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main(*sys.argv[1:])
