"""Verdict on the slack through the changed nets of a change in metal (runs, change in metal).

Reads the tables of scripts/eco_slack.tcl, one for each mode and corner (--run NAME=FILE), prints
the worst setup and hold slack of each run with its net and endpoint, and fails (exit 1) where a
slack is negative, where a net that is not a spare's tie net has no timed path, or where a table
is missing, empty or has a line it cannot read.
"""
import argparse
import sys


def read_table(path):
    rows = []
    with open(path) as channel:
        for line in channel:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f'{path}: line not understood: {line.rstrip()}')
            net, setup, hold, setup_end, hold_end = fields
            for value in (setup, hold):
                if value != 'untimed':
                    try:
                        float(value)
                    except ValueError:
                        raise SystemExit(f'{path}: slack not understood: {line.rstrip()}')
            rows.append((net, setup, hold, setup_end, hold_end))
    if not rows:
        raise SystemExit(f'{path}: no nets')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', action='append', required=True, help='NAME=FILE, once for each mode and corner')
    parser.add_argument('--tie-prefix', required=True, help='prefix of the spares, whose tie nets are not timed')
    args = parser.parse_args()
    failures = []
    for item in args.run:
        name, _, path = item.partition('=')
        rows = read_table(path)
        for column, label, end_column in ((1, 'setup', 3), (2, 'hold', 4)):
            timed = [(float(row[column]), row[0], row[end_column]) for row in rows if row[column] != 'untimed']
            untimed = [row[0] for row in rows if row[column] == 'untimed' and not row[0].startswith(args.tie_prefix)]
            if not timed:
                failures.append(f'{name} {label}: no timed net')
                continue
            slack, net, end = min(timed)
            print(f'{name} {label}: worst {slack:+.1f} ps through {net} to {end}; {len(timed)} nets timed')
            if slack < 0:
                failures.append(f'{name} {label}: {slack:+.1f} ps through {net}')
            if untimed:
                failures.append(f'{name} {label}: untimed nets {" ".join(untimed)}')
    for failure in failures:
        print('FAIL ' + failure)
    print('eco slack: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
