"""Registers whose next state differs in an eqcheck report (runs, change in metal).

Reads the report of a register-by-register proof (registers paired by name, every compare
point listed) and lists the registers whose data point differs. Exits 0 if they are exactly the
registers given (by name, without the cell suffix that synthesis adds after '$') and every
other compare point was decided, 1 otherwise: also where the report holds no list of compare
points that differ, no diagnosis, an undecided count other than 0 or an open point, since a
proof that stopped undecided shows nothing about the points it left.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True)
    parser.add_argument('--register', action='append', required=True, help='a register expected to differ')
    args = parser.parse_args()
    with open(args.report) as channel:
        report = json.load(channel)
    diagnosis = report.get('diagnosis')
    if not isinstance(diagnosis, dict) or 'undecided' not in diagnosis or 'open' not in diagnosis:
        print(f'{args.report}: no diagnosis with the undecided and open points (verdict {report.get("verdict")})')
        return 1
    if diagnosis['undecided'] != 0 or diagnosis['open']:
        print(f'{args.report}: {diagnosis["undecided"]} compare points undecided and {len(diagnosis["open"])} open: '
              'the proof did not decide every point')
        return 1
    points = [item for reason in report.get('reasons', []) for item in reason.get('objects', [])
              if isinstance(item, str) and item.startswith('differs ')]
    if not points:
        print(f'{args.report}: no compare points that differ (verdict {report.get("verdict")})')
        return 1
    found = set()
    for point in points:
        name, _, pin = point[len('differs '):].rpartition(':')
        register = name.split('$')[0]
        print(f'differs: {register} ({pin})')
        found.add(register)
    expected = set(args.register)
    for register in sorted(expected - found):
        print(f'expected to differ, does not: {register}')
    for register in sorted(found - expected):
        print(f'differs, not expected: {register}')
    return 0 if found == expected else 1


if __name__ == '__main__':
    sys.exit(main())
