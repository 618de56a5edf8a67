#!/usr/bin/env python3
"""Verdict of a Poppy run of a self-checking bench.

The bench's own lines start with its name in lower case and a colon, and its verdict line with
the name in capitals and PASS or FAIL. Any other line must be a known note or warning of Poppy.
With --any-lines the bench may print lines of any form, and its PASS line must be the last.
"""

import re
import sys
from pathlib import Path

KNOWN = [
    re.compile(r"^poppy: note: --two-state is a trial in this release$"),
    re.compile(r"^\S+:\d+: warning: .*$"),
    re.compile(r"^\s*$"),
]
ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|^\s+Time: \d+\s+Scope: ")


def main():
    args = sys.argv[1:]
    any_lines = args[:1] == ["--any-lines"]
    if any_lines:
        args = args[1:]
    if len(args) != 3:
        print("usage: poppy_verdict.py [--any-lines] EXIT_STATUS LOG BENCH_NAME", file=sys.stderr)
        return 2
    status, log, prefix = int(args[0]), Path(args[1]), args[2]
    passed = False
    faults = []
    own = prefix.lower() + ": "
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(own):
            continue
        if line.startswith(prefix + " PASS"):
            passed = True
        elif ERROR.match(line) or line.startswith(prefix + " FAIL"):
            faults.append(line)
        elif not any_lines and not any(pattern.match(line) for pattern in KNOWN):
            faults.append("line not understood: %s" % line)
    if status != 0:
        faults.append("Poppy ended with exit %d" % status)
    if not passed:
        faults.append("no line '%s PASS'" % prefix)
    elif any_lines and not [line for line in lines if line.strip()][-1].startswith(prefix + " PASS"):
        faults.append("'%s PASS' is not the last line" % prefix)
    for fault in faults[:20]:
        print("%s: %s" % (log, fault))
    if faults:
        print("%s: FAIL (%d faults)" % (log, len(faults)))
        return 1
    print("%s: pass" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
