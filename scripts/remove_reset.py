#!/usr/bin/env python3
"""Copy of an RTL file in which one register loses its reset assignment.

The first assignment to the register inside an 'if (rst)' block is deleted. Used to see the
four-state check fail.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("out")
    arguments = parser.parse_args()

    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*%s\s*<=" % re.escape(arguments.register))
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*rst\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[index]
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text("".join(lines))
            print("remove_reset: %s line %d deleted: %s" % (arguments.source, index + 1, line.strip()))
            return 0
    print("remove_reset: no reset assignment of %s in %s" % (arguments.register, arguments.source), file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
