#!/usr/bin/env python3
"""Group the paths of scripts/speed_paths.tcl by the endpoint classes of the plan (section Speed
grade 1.5 GHz): for each class the count of endpoints, the worst slack and the total negative
slack, and the register groups (names without bit and instance indices) that its worst paths start
and end at. A path whose launch and capture clocks differ is a fabric crossing. A path whose units
fit no class is counted under 'other' and named, and the script then
exits 1, so that no failing path goes unclassed."""
import argparse
import collections
import re
import sys

# (class, rule on the start unit and end unit), in order; the first that matches takes the path
PORT_UNITS = {"s_axis": "frame_port", "m_axis": "result_port", "pt": "pt_port", "ahb": "ahb_port",
              "scan": "scan_port", "rst": "reset_port", "hresetn": "reset_port"}
CONTROL = {"u_ctrl", "u_corrseq", "u_ahb", "u_core_rst_sync", "u_fab_rst_sync", "u_core_reset_seen",
           "ahb_port", "reset_port"}
CLASSES = [
    ("scan ports", lambda s, e, a, b: "scan_port" in (s, e)),
    # chain hops between units: a path into a scan flip-flop's scan input or a lockup latch
    ("scan hops", lambda s, e, a, b: b[0].endswith("/SI") or s.startswith("scan_lockup")
        or e.startswith("scan_lockup")),
    ("fabric crossing", lambda s, e, a, b: a[1] != b[1]),
    ("pass-through", lambda s, e, a, b: {"u_passthru", "pt_port"} & {s, e}),
    ("result stream", lambda s, e, a, b: {"u_result", "result_port"} & {s, e}),
    ("frame input", lambda s, e, a, b: "frame_port" in (s, e) or e == "u_ingest"
        or s == "u_ingest" and e in ("u_bank", "u_tbank")),
    ("column projection", lambda s, e, a, b: "u_colproj" in (s, e)),
    ("period estimator", lambda s, e, a, b: {"u_period", "u_pbuf_row", "u_pbuf_col"} & {s, e}),
    ("difference unit", lambda s, e, a, b: "u_diff" in (s, e)),
    ("lane accumulators", lambda s, e, a, b: s == "u_lane" and e == "u_lane"),
    ("lane sums to the score unit", lambda s, e, a, b: s == "u_lane" and e == "u_score"),
    ("score unit", lambda s, e, a, b: e == "u_score"),
    ("template operand fan-out", lambda s, e, a, b: (s == "u_tbank" or "lane_tmpl" in a[0])
        and e in ("u_lane", "u_network", "u_tbank")),
    ("bank read to network to lanes", lambda s, e, a, b: s in ("u_bank", "u_network")
        and e in ("u_network", "u_lane", "u_bank")),
    ("control", lambda s, e, a, b: s in CONTROL or e in CONTROL or "u_cdc" in (s, e)),
]


def unit(pin):
    name = pin.replace("\\", "")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head)
    # a unit's clock gate (u_colproj_gate and the like) counts with its unit
    head = re.sub(r"^(u_\w+)_gate$", r"\1", head)
    if "/" not in name and "." not in name:
        for prefix, port_unit in PORT_UNITS.items():
            if head == prefix or head.startswith(prefix + "_"):
                return port_unit
    return head


def group(pin):
    """A register's name without bit and instance indices and without its pin."""
    name = pin.replace("\\", "").rsplit("/", 1)[0]
    return re.sub(r"\[\d+\]", "[]", re.sub(r"_reg$", "", name))


def classify(start, end):
    """start and end are (pin, clock) pairs"""
    s, e = unit(start[0]), unit(end[0])
    for name, rule in CLASSES:
        if rule(s, e, start, end):
            return name
    return "other (%s to %s)" % (s, e)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="list of scripts/speed_paths.tcl")
    parser.add_argument("--bar", type=float, default=0.0,
                        help="count the paths with slack below this (ps) and sum their slack")
    parser.add_argument("--groups", type=int, default=3, help="register groups shown a class")
    args = parser.parse_args()
    rows = []
    worst_line = None
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# worst"):
                worst_line = line
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit("%s:%d: unparsed line: %s" % (args.paths, number, line.rstrip()))
            rows.append((float(fields[0]), (fields[1], fields[3]), (fields[2], fields[4])))
    if worst_line is None:
        sys.exit("%s: no '# worst' line: the list is not complete" % args.paths)
    classes = collections.OrderedDict()
    for slack, start, end in rows:
        entry = classes.setdefault(classify(start, end), {"count": 0, "worst": None, "tns": 0.0,
                                                          "starts": collections.Counter(), "ends": collections.Counter(), "path": None})
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["path"] = (start, end)
        if slack >= args.bar:
            continue
        entry["count"] += 1
        entry["tns"] += slack
        entry["starts"][group(start[0])] += 1
        entry["ends"][group(end[0])] += 1
    print("%s (%s)" % (args.paths, worst_line[2:].strip()))
    print("endpoints below %.1f ps (count, total), worst slack of every listed path" % args.bar)
    print("%-32s %8s %10s %12s" % ("class", "count", "worst ps", "TNS ps"))
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print("%-32s %8d %10.1f %12.1f" % (name, entry["count"], entry["worst"], entry["tns"]))
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        if not entry["count"]:
            continue
        print("\n%s: worst path %s -> %s" % (name, entry["path"][0][0], entry["path"][1][0]))
        print("  starts: " + "; ".join("%s %d" % item for item in entry["starts"].most_common(args.groups)))
        print("  ends:   " + "; ".join("%s %d" % item for item in entry["ends"].most_common(args.groups)))
    if any(name.startswith("other") for name in classes):
        print("speed_classes: paths outside every class", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
