"""Copy a SPEF without the nets named in a list, whose pins have changed since extraction."""
import sys


def main(spef, names, out):
    drop = {line.strip().replace('\\', '') for line in open(names) if line.strip()}
    ids = {}
    kept = 0
    skipped = 0
    with open(spef) as source, open(out, 'w') as target:
        in_map = False
        skipping = False
        for line in source:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                ids[key] = name.strip().replace('\\', '')
            if line.startswith('*D_NET'):
                key = line.split()[1]
                skipping = ids.get(key, key) in drop
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if line.startswith('*END'):
                skipping = False
    missing = len(drop) - skipped
    print(f'spef_without: {kept} nets kept, {skipped} left out, {missing} of the list not in the SPEF')


if __name__ == '__main__':
    main(*sys.argv[1:])
