#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports and without instances that connect nothing.

A removed output becomes a wire, so that its drivers stay. Taps, fill and decap cells connect
nothing and have no logic view.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S | re.M)
    if not header:
        print("strip_netlist: no module %s in %s" % (arguments.top, arguments.netlist), file=sys.stderr)
        return 1
    body_end = text.index("endmodule", header.end())
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]
    for name in arguments.remove_port:
        if name not in ports:
            print("strip_netlist: %s is not a port of %s" % (name, arguments.top), file=sys.stderr)
            return 1
        ports.remove(name)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)%s\s*;" % re.escape(name), r"\1wire\2%s;" % name,
                              body, count=1, flags=re.M)
        if count != 1:
            print("strip_netlist: no output declaration of %s" % name, file=sys.stderr)
            return 1

    body, dropped = re.subn(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(\s*\)\s*;\s*\n", "", body,
                            flags=re.M)
    module = "module %s (%s);" % (arguments.top, ",\n    ".join(ports))
    Path(arguments.out).write_text(text[:header.start()] + module + body + text[body_end:])
    print("strip_netlist: %s without %s, %d unconnected instances left out" % (
        arguments.top, ", ".join(arguments.remove_port) or "no port", dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
