"""Nets of a metal-only change in a DEF (plan, section Change request CR-2 in metal).

hold:   writes the edited layout with the wires of every net but the changed ones as FIXED, so
        that the router routes only the changed nets.
splice: writes the edited layout with the routed wires of the changed nets taken from the routed
        layout, after checking that every other net of the routed layout is the edited layout's,
        wire for wire, and that the sections other than the nets are unchanged.
report: the wire length by layer and the via count by cut layer of each changed net, in the
        start layout and in the changed one, as a tab-separated table.
"""
import argparse
import collections
import re
import sys


def read_def(path):
    """Splits a DEF into the text before NETS, the nets in order (name, lines) and the rest."""
    head, nets, tail = [], [], []
    part = head
    with open(path) as channel:
        for line in channel:
            if part is head and line.startswith('NETS '):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if line.startswith('END NETS'):
                    part = tail
                    tail.append(line)
                elif line.lstrip().startswith('- '):
                    nets.append((line.split()[1], [line]))
                elif nets:
                    nets[-1][1].append(line)
                else:
                    raise SystemExit(f'{path}: text before the first net: {line.strip()}')
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f'{path}: no complete NETS section')
    return head, nets, tail


def read_list(path):
    with open(path) as channel:
        names = [line.strip() for line in channel if line.strip()]
    if not names:
        raise SystemExit(f'{path}: no changed nets')
    return set(names)


def write_def(path, head, nets, tail):
    with open(path, 'w') as channel:
        channel.writelines(head)
        for _, lines in nets:
            channel.writelines(lines)
        channel.writelines(tail)


def hold(args):
    changed = read_list(args.nets)
    head, nets, tail = read_def(args.edited)
    found = {name for name, _ in nets} & changed
    if found != changed:
        raise SystemExit(f'changed nets not in {args.edited}: {sorted(changed - found)[:10]}')
    held = 0
    for name, lines in nets:
        if name in changed:
            if any('+ ROUTED' in line or '+ FIXED' in line for line in lines):
                raise SystemExit(f'changed net {name} still has wires in {args.edited}')
            continue
        for index, line in enumerate(lines):
            if '+ ROUTED' in line:
                lines[index] = line.replace('+ ROUTED', '+ FIXED', 1)
                held += 1
    write_def(args.out, head, nets, tail)
    print(f'hold: {held} nets with wires held, {len(changed)} changed nets to route')


def splice(args):
    changed = read_list(args.nets)
    head, nets, tail = read_def(args.edited)
    routed_head, routed_nets, routed_tail = read_def(args.routed)
    routed = dict(routed_nets)
    if [name for name, _ in nets] != [name for name, _ in routed_nets]:
        raise SystemExit('the routed layout does not hold the nets of the edited layout in order')
    moved = []
    for name, lines in nets:
        if name in changed:
            continue
        held = [line.replace('+ FIXED', '+ ROUTED', 1) for line in routed[name]]
        if held != lines:
            moved.append(name)
    if moved:
        raise SystemExit(f'{len(moved)} held nets changed in routing: {moved[:10]}')
    unrouted = [name for name in sorted(changed)
                if not any('+ ROUTED' in line for line in routed[name])
                and sum(line.count('(') for line in routed[name]) > 1]
    if unrouted:
        raise SystemExit(f'changed nets left without wires: {unrouted}')
    spliced = [(name, routed[name] if name in changed else lines) for name, lines in nets]
    for label, mine, theirs in (('head', head, routed_head), ('tail', tail, routed_tail)):
        if [line for line in mine if not line.startswith('#')] != \
                [line for line in theirs if not line.startswith('#')]:
            raise SystemExit(f'the routed layout differs from the edited one outside the nets ({label})')
    write_def(args.out, head, spliced, tail)
    print(f'splice: {len(changed)} changed nets routed, {len(nets) - len(changed)} nets held unchanged')


POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def wiring(lines, units):
    """Wire length (um) by metal layer and via count by via name of a net's DEF routing."""
    length = collections.Counter()
    vias = collections.Counter()
    text = ' '.join(line.strip() for line in lines)
    for part in re.split(r'\+ (?:ROUTED|FIXED)|\bNEW\b', text)[1:]:
        words = part.split()
        layer = words[0]
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != '*' else last[0], int(y) if y != '*' else last[1]))
        body = POINT.sub(' ', part).replace('RECT', ' RECT ').split()
        for index, word in enumerate(body[1:], 1):
            if word.startswith(('VIA', 'via')) and body[index - 1] != 'RECT':
                vias[word] += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
    return length, vias


def units_of(head):
    for line in head:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            return int(match.group(1))
    raise SystemExit('no UNITS DISTANCE MICRONS in the DEF')


def report(args):
    changed = read_list(args.nets)
    tables = []
    for path in (args.start, args.routed):
        head, nets, _ = read_def(path)
        units = units_of(head)
        tables.append({name: wiring(lines, units) for name, lines in nets if name in changed})
    print('net\tlayout\t' + '\t'.join(f'M{k}' for k in range(1, 10)) + '\tvias')
    for name in sorted(changed):
        for label, table in zip(('start', 'changed'), tables):
            if name not in table:
                continue
            length, vias = table[name]
            cells = '\t'.join(f'{length.get(f"M{k}", 0.0):.2f}' for k in range(1, 10))
            via_text = ' '.join(f'{via}:{count}' for via, count in sorted(vias.items())) or '-'
            print(f'{name}\t{label}\t{cells}\t{via_text}')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('step', choices=['hold', 'splice', 'report'])
    parser.add_argument('--edited', help='DEF of the edited layout (hold, splice)')
    parser.add_argument('--start', help='DEF of the layout before the change (report)')
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--routed', help='DEF of the routed layout (splice), or of the changed layout (report)')
    parser.add_argument('--out', help='DEF to write (hold, splice)')
    args = parser.parse_args()
    needs = {'hold': ['edited', 'out'], 'splice': ['edited', 'routed', 'out'], 'report': ['start', 'routed']}
    for name in needs[args.step]:
        if not getattr(args, name):
            parser.error(f'{args.step} needs --{name}')
    {'hold': hold, 'splice': splice, 'report': report}[args.step](args)


if __name__ == '__main__':
    sys.exit(main())
