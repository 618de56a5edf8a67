"""Compares two abstracts (LEF) of the block as an integrator reads them (runs, change in metal).

The macro's class, origin, size, symmetry, each pin (direction, use and every shape by layer)
and the obstructions by layer are compared; the order in which the pins are written is not.
Prints each difference and exits 1 if there is one, or if a file holds no macro.
"""
import argparse
import re
import sys


def read_lef(path):
    """Macro header lines, pins by name (sorted lines) and obstruction lines, of the one macro."""
    with open(path) as channel:
        lines = [line.strip() for line in channel if line.strip() and not line.lstrip().startswith('#')]
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith('MACRO '))
    except StopIteration:
        raise SystemExit(f'{path}: no MACRO')
    header, pins, obstructions = [], {}, []
    index = start + 1
    while index < len(lines) and not lines[index].startswith('END ' + lines[start].split()[1]):
        line = lines[index]
        if line.startswith('PIN '):
            name = line.split()[1]
            body = []
            index += 1
            while not re.match(r'END\s+' + re.escape(name) + r'$', lines[index]):
                body.append(lines[index])
                index += 1
            pins[name] = body
        elif line == 'OBS':
            index += 1
            while lines[index] != 'END':
                obstructions.append(lines[index])
                index += 1
        else:
            header.append(line)
        index += 1
    return header, pins, obstructions


def shapes(body):
    """The lines of a pin or obstruction grouped by layer, each group sorted."""
    groups, layer = {}, None
    for line in body:
        if line.startswith('LAYER '):
            layer = line.split()[1]
            groups.setdefault(layer, [])
        elif layer is not None and line.startswith(('RECT', 'POLYGON')):
            groups[layer].append(line)
    return {key: sorted(value) for key, value in groups.items()}, [line for line in body if not line.startswith(('LAYER', 'RECT', 'POLYGON', 'PORT', 'END'))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    first, second = read_lef(args.first), read_lef(args.second)
    differences = []
    if first[0] != second[0]:
        differences.append(f'macro header: {first[0]} / {second[0]}')
    for name in sorted(set(first[1]) | set(second[1])):
        if name not in first[1] or name not in second[1]:
            differences.append(f'pin {name} only in {args.first if name in first[1] else args.second}')
        elif shapes(first[1][name]) != shapes(second[1][name]):
            differences.append(f'pin {name} differs')
    if shapes(first[2]) != shapes(second[2]):
        differences.append('obstructions differ')
    for difference in differences:
        print(difference)
    print(f'lef compare: {len(first[1])} and {len(second[1])} pins, '
          f'{sum(len(v) for v in shapes(first[2])[0].values())} obstruction shapes; '
          + ('the same abstract' if not differences else f'{len(differences)} differences'))
    return 1 if differences else 0


if __name__ == '__main__':
    sys.exit(main())
