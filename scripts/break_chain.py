#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken: the scan input of one of its flip-flops is tied low.

Used to see the chain flush test fail.
"""

import argparse
import re
import sys
from pathlib import Path

from chain_flush import FlushError, read_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
    except FlushError as error:
        print("break_chain: %s" % error, file=sys.stderr)
        return 1
    members = [name for name, kind in chains[arguments.chain][2] if kind == "flop"]
    victim = members[len(members) // 2]

    text = Path(arguments.netlist).read_text()
    escaped = "\\" + victim + " " if re.search(r"[^\w]", victim) else victim + " "
    start = text.find(" " + escaped)
    if start < 0:
        print("break_chain: %s is not in %s" % (victim, arguments.netlist), file=sys.stderr)
        return 1
    end = text.index(");", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        print("break_chain: %s has %d scan inputs" % (victim, count), file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text[:start] + instance + text[end:])
    print("break_chain: chain %d cut at flip-flop %d of %d, %s" % (arguments.chain, len(members) // 2 + 1,
                                                                 len(members), victim))
    return 0


if __name__ == "__main__":
    sys.exit(main())
