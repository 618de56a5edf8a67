#!/usr/bin/env python3
"""Router violations and worst slack of the routed layout, held against the open items of the
pending list. A violation or a negative slack fails unless the list has a row under its key."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DRC_KEY = "route_drc"
CHECKS = (("setup", "max"), ("hold", "min"))
SHOWN = 3

VIOLATION = re.compile(r"^violation type: (\S.*)$")
BOX = re.compile(r"^\s+bbox = (.*) on Layer (\S+)$")
FIELD = re.compile(r"^\s+\w[\w ]*:( .*)?$")

CORNER = re.compile(r"^corner (\S+)$")
WORST = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)$")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (\S.*)$")
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) |^(Warning|Error): ")
HEADER = re.compile(r"^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$")
ENDPOINT = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError("no %s: %s" % (what, error))


def read_drc(path):
    """Violations of a DRC report as (type, layer) pairs."""
    violations = []
    open_box = False
    for number, line in enumerate(read_lines(path, "DRC report"), 1):
        where = "%s:%d" % (path, number)
        match = VIOLATION.match(line)
        if match:
            if violations and not open_box:
                raise InputError("%s: violation %d has no bbox line" % (where, len(violations)))
            violations.append([match.group(1), None])
            open_box = False
            continue
        if not line.strip():
            continue
        if not violations:
            raise InputError("%s: line before the first violation: %s" % (where, line))
        match = BOX.match(line)
        if match:
            if open_box:
                raise InputError("%s: second bbox line of one violation" % where)
            violations[-1][1] = match.group(2)
            open_box = True
            continue
        if not FIELD.match(line):
            raise InputError("%s: unread line: %s" % (where, line))
    if violations and not open_box:
        raise InputError("%s: the last violation has no bbox line" % path)
    return [tuple(violation) for violation in violations]


def read_timing(path, corners):
    """Worst endpoint of each corner and check as {(corner, check): (slack, endpoint, violated)},
    held against the report's own worst slack of each check over all corners."""
    worst = {}
    overall = {}
    found = {}
    corner = None
    group = None
    blank = False
    for number, line in enumerate(read_lines(path, "timing report"), 1):
        where = "%s:%d" % (path, number)
        after_blank, blank = blank, not line.strip()
        match = WORST.match(line)
        if match:
            delay = match.group(1)
            if delay in overall:
                raise InputError("%s: second 'worst slack %s' line" % (where, delay))
            overall[delay] = float(match.group(2))
            continue
        match = CORNER.match(line)
        if match:
            corner = match.group(1)
            if corner in found:
                raise InputError("%s: second section of corner %s" % (where, corner))
            if corner not in corners:
                raise InputError("%s: corner %s is not among the corners given (%s)"
                                 % (where, corner, " ".join(corners)))
            found[corner] = Counter()
            group = None
            continue
        if corner is None:
            continue
        match = GROUP.match(line)
        if match:
            delay, check = match.group(1), match.group(2)
            if (delay, check) not in (("max", "setup"), ("min", "hold")):
                raise InputError("%s: unread group line: %s" % (where, line))
            group = check
            continue
        if not line.strip() or HEADER.match(line):
            continue
        if line.strip() == "No paths found.":
            raise InputError("%s: no paths in the section of corner %s" % (where, corner))
        match = ENDPOINT.match(line)
        if match and group:
            endpoint = match.group(1)
            required, actual, slack = (float(match.group(index)) for index in (3, 4, 5))
            difference = required - actual if group == "setup" else actual - required
            if abs(difference - slack) > 0.011:
                raise InputError("%s: slack %.2f is not the difference %.2f of its times" % (where, slack, difference))
            violated = match.group(6) == "VIOLATED"
            if violated != (slack < 0) and slack != 0:
                raise InputError("%s: slack %.2f marked %s" % (where, slack, match.group(6)))
            found[corner][group] += 1
            # a slack printed as 0.00 that the timer marks VIOLATED is below zero and ranks first
            rank = (slack, not violated)
            key = (corner, group)
            if key not in worst or rank < (worst[key][0], not worst[key][2]):
                worst[key] = (slack, endpoint, violated)
            continue
        # the corner's section ends at the first line after a list that is not of its two path lists
        if MESSAGE.match(line):
            raise InputError("%s: message in the section of corner %s: %s" % (where, corner, line))
        if not after_blank or not found[corner]["setup"] or not found[corner]["hold"]:
            raise InputError("%s: unread line in the section of corner %s: %s" % (where, corner, line))
        corner = None
    for corner in corners:
        if corner not in found:
            raise InputError("%s: no section of corner %s" % (path, corner))
        for check, _ in CHECKS:
            if not found[corner][check]:
                raise InputError("%s: no %s endpoint at corner %s" % (path, check, corner))
    for check, delay in CHECKS:
        if delay not in overall:
            raise InputError("%s: no 'worst slack %s' line" % (path, delay))
        least = min(worst[(corner, check)][0] for corner in corners)
        if abs(least - overall[delay]) > 0.06:
            raise InputError("%s: the worst %s slack of the corners, %.2f ps, is not the report's %.1f ps"
                             % (path, check, least, overall[delay]))
    return worst


def read_pending(path):
    """Rows of the pending list as {key: row}."""
    rows = {}
    for number, line in enumerate(read_lines(path, "pending list"), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise InputError("%s:%d: row %s has no reason" % (path, number, fields[0]))
        if fields[0] in rows:
            raise InputError("%s:%d: second row of %s" % (path, number, fields[0]))
        rows[fields[0]] = text
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="DRC report of the last detailed route")
    parser.add_argument("--timing", required=True, help="final timing report of the flow")
    parser.add_argument("--corner", action="append", required=True, help="corner of the flow, once each")
    parser.add_argument("--pending", required=True, help="pending list")
    arguments = parser.parse_args()
    corners = arguments.corner
    if len(set(corners)) != len(corners):
        print("route_check: a corner is given twice")
        return 2

    try:
        violations = read_drc(arguments.drc)
        worst = read_timing(arguments.timing, corners)
        pending = read_pending(arguments.pending)
    except InputError as error:
        print("route_check: %s" % error)
        print("route check: FAIL, an input could not be read")
        return 2

    # items as (key, figure, where, failed)
    items = []
    kinds = Counter("%s on %s" % violation for violation in violations)
    figure = "%d violation%s" % (len(violations), "" if len(violations) == 1 else "s")
    where = ", ".join("%s: %d" % kind for kind in kinds.most_common(SHOWN))
    if len(kinds) > SHOWN:
        where += ", ..."
    items.append((DRC_KEY, figure, where, bool(violations)))
    for check, _ in CHECKS:
        for corner in corners:
            slack, endpoint, violated = worst[(corner, check)]
            items.append(("route_%s_%s" % (check, corner), "%+.2f ps" % slack, endpoint, slack < 0 or violated))

    print("router violations: %s" % arguments.drc)
    print("slack, functional mode: %s" % arguments.timing)
    print("pending list: %s" % arguments.pending)
    print()
    print("%-20s %-16s %-10s %s" % ("item", "figure", "verdict", "worst endpoint or kinds"))
    unlisted = []
    stale = []
    for key, figure, where, failed in items:
        if failed:
            verdict = "listed" if key in pending else "FAIL"
        else:
            verdict = "met"
        print("%-20s %-16s %-10s %s" % (key, figure, verdict, where))
        if failed and key not in pending:
            unlisted.append("%s: %s, not listed in %s" % (key, figure, arguments.pending))
        if not failed and key in pending:
            stale.append("%s: %s, met, but listed in %s, whose row must go" % (key, figure, arguments.pending))
    print()
    for key, figure, where, failed in items:
        if failed and key in pending:
            print("listed: %s" % pending[key])
    for line in unlisted + stale:
        print("fail: %s" % line)

    failed = len(unlisted) + len(stale)
    listed = sum(1 for item in items if item[3] and item[0] in pending)
    if failed:
        print("route check: FAIL, %d of %d items" % (failed, len(items)))
        return 1
    print("route check: pass, %d items met, %d listed" % (len(items) - listed, listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
