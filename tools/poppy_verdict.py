#!/usr/bin/env python3
"""Verdict of a Poppy run of a self-checking bench.

The bench's own lines start with its name in lower case and a colon, and its verdict line with
the name in capitals and PASS or FAIL. Any other line must be a known note or warning of Poppy.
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
    if len(sys.argv) != 4:
        print("usage: poppy_verdict.py EXIT_STATUS LOG BENCH_NAME", file=sys.stderr)
        return 2
    status, log, prefix = int(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    passed = False
    faults = []
    own = prefix.lower() + ": "
    for line in log.read_text().splitlines():
        if line.startswith(own):
            continue
        if line.startswith(prefix + " PASS"):
            passed = True
        elif ERROR.match(line) or line.startswith(prefix + " FAIL"):
            faults.append(line)
        elif not any(pattern.match(line) for pattern in KNOWN):
            faults.append("line not understood: %s" % line)
    if status != 0:
        faults.append("Poppy ended with exit %d" % status)
    if not passed:
        faults.append("no line '%s PASS'" % prefix)
    for fault in faults[:20]:
        print("%s: %s" % (log, fault))
    if faults:
        print("%s: FAIL (%d faults)" % (log, len(faults)))
        return 1
    print("%s: pass" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
