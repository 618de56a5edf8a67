#!/usr/bin/env python3
"""The statement of work's report on a layout: setup slack and routed wire length of the
bank-to-lane paths and the pass-through bus, and global-routing overflow in the central third.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_figures import parasitics_source, spef_faults

HERE = Path(__file__).resolve().parent
SEGMENT = re.compile(r"^segment (\w+) (-?[\d.]+) (\d+) (\S+)$")
NET = re.compile(r"^net (\w+) (\S+)$")
LENGTH = re.compile(r"^(length|unrouted|missing) (\w+) (\S+)(?: ([\d.]+))?$")
LABELS = {
    "bank_to_network": "bank read registers to network words",
    "network_to_lanes": "network words to lane inputs",
    "pt_in_to_stage1": "pt_in to stage 1",
    "stage1_to_stage2": "stage 1 to stage 2",
    "stage2_to_pt_out": "stage 2 to pt_out",
}


class ReportError(Exception):
    pass


def timing(arguments, work):
    out = work / "segments.txt"
    log = work / "segments.log"
    if out.exists():
        out.unlink()
    parasitics = parasitics_source(arguments)
    if parasitics == "spef" and not arguments.spef:
        raise ReportError("no SPEF given")
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_CORNER="SS",
                       LAYOUT_DEF=str(Path(arguments.def_file).resolve()), LAYOUT_SDC=str(Path(arguments.sdc).resolve()),
                       LAYOUT_PARASITICS=parasitics, LAYOUT_SPEF=str(arguments.spef or ""),
                       LAYOUT_WORK=str(work), LAYOUT_OUT=str(out))
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(HERE / "sow_report.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise ReportError("OpenROAD ran past %d s (log %s)" % (arguments.timeout, log))
    if result.returncode != 0 or not out.exists():
        raise ReportError("OpenROAD ended with exit %d (log %s)" % (result.returncode, log))
    faults = spef_faults(log)
    if faults:
        raise ReportError("%d parasitics not read, first: %s" % (len(faults), faults[0]))

    segments = {}
    nets = {}
    finished = False
    for line in out.read_text().splitlines():
        match = SEGMENT.match(line)
        net = NET.match(line)
        if match:
            segments[match.group(1)] = (float(match.group(2)), int(match.group(3)), match.group(4))
        elif net:
            nets.setdefault(net.group(1), set()).add(net.group(2))
        elif line == "done":
            finished = True
        elif line.startswith("error "):
            raise ReportError(line[6:])
        else:
            raise ReportError("line not understood in %s: %r" % (out, line))
    if not finished or set(segments) != set(LABELS):
        raise ReportError("the measurement did not finish (%s)" % out)
    for label, (slack, count, endpoint) in segments.items():
        if len(nets.get(label, ())) != count:
            raise ReportError("%s: %d nets announced, %d listed" % (label, count, len(nets.get(label, ()))))
    return parasitics, segments, out


def wire_lengths(arguments, nets_file, work):
    """Routed length of every listed net, by segment: (total um, longest um, unrouted count)."""
    out = work / "lengths.txt"
    log = work / "lengths.log"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_DEF=str(Path(arguments.def_file).resolve()),
                       LAYOUT_NETS=str(nets_file), LAYOUT_OUT=str(out))
    command = ["openroad", "-python", "-exit", "-no_init", str(HERE / "wire_length.py")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise ReportError("OpenROAD ran past %d s (log %s)" % (arguments.timeout, log))
    if result.returncode != 0 or not out.exists():
        raise ReportError("OpenROAD ended with exit %d (log %s)" % (result.returncode, log))
    lengths = {}
    finished = False
    for line in out.read_text().splitlines():
        match = LENGTH.match(line)
        if line == "done":
            finished = True
        elif not match:
            raise ReportError("line not understood in %s: %r" % (out, line))
        elif match.group(1) == "missing":
            raise ReportError("net %s of %s is not in the DEF" % (match.group(3), match.group(2)))
        else:
            total, longest, unrouted = lengths.get(match.group(2), (0.0, 0.0, 0))
            if match.group(1) == "unrouted":
                unrouted += 1
            else:
                length = float(match.group(4))
                total += length
                longest = max(longest, length)
            lengths[match.group(2)] = (total, longest, unrouted)
    if not finished:
        raise ReportError("the length measurement did not finish (%s)" % out)
    return lengths


def router_total(log):
    """Total overflow in the last congestion table of a global-route log."""
    text = Path(log).read_text()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise ReportError("%s has no final congestion report" % log)
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text[start:], re.M)
    if not match:
        raise ReportError("the final congestion report of %s has no total that can be read" % log)
    return int(match.group(3))


def overflow(arguments):
    # the router writes no congestion report where it finds no congestion
    if not Path(arguments.congestion).is_file():
        if router_total(arguments.route_log):
            raise ReportError("no congestion report %s, although %s counts overflow" % (arguments.congestion,
                                                                                     arguments.route_log))
        return (0, 0, 0, 0), "the router's final congestion table in %s shows none" % arguments.route_log
    command = [sys.executable, str(HERE / "congestion_count.py"), "--report", arguments.congestion,
               "--def", arguments.def_file, "--config", arguments.config, "--flow-home", arguments.flow_home]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError("congestion_count.py failed: %s" % (result.stderr or result.stdout).strip())
    lines = result.stdout.splitlines()
    if not lines or lines[0].split() != ["area", "h_gcells", "h_overflow", "v_gcells", "v_overflow"]:
        raise ReportError("congestion_count.py printed no table")
    for line in lines[1:]:
        words = line.rsplit(None, 4)
        if len(words) == 5 and words[0] == "central third":
            return tuple(int(word) for word in words[1:]), "counted on %s" % arguments.congestion
    raise ReportError("congestion_count.py gave no row for the central third")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--parasitics", choices=["auto", "spef", "extract", "placement"], default="auto",
                        help="auto: the SPEF if given, else extraction of a routed layout, else the estimate")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--congestion", required=True, help="congestion report of the global router")
    parser.add_argument("--route-log", required=True, help="log of the global route, for its final overflow")
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        parasitics, segments, nets_file = timing(arguments, work)
        lengths = wire_lengths(arguments, nets_file, work)
        (h_gcells, h_overflow, v_gcells, v_overflow), overflow_source = overflow(arguments)
    except (ReportError, OSError) as error:
        print("sow_report: %s" % error, file=sys.stderr)
        return 1

    source = {"spef": "SPEF %s" % arguments.spef, "extract": "extracted from the routed wires",
              "placement": "estimated from placement"}[parasitics]
    print("layout %s, functional mode, slow corner, parasitics %s" % (arguments.def_file, source))
    print()
    print("%-38s %12s %7s %14s %12s  %s" % ("paths", "setup slack", "nets", "routed length", "longest net",
                                            "worst endpoint"))
    print("%-38s %12s %7s %14s %12s" % ("", "ps", "", "um", "um"))
    unrouted = 0
    for key, label in LABELS.items():
        slack, nets, endpoint = segments[key]
        total, longest, missing = lengths.get(key, (0.0, 0.0, 0))
        unrouted += missing
        length = "%14.1f" % total if not missing else "%14s" % ("%d unrouted" % missing)
        print("%-38s %12.1f %7d %s %12.1f  %s" % (label, slack, nets, length, longest, endpoint))
    print()
    print("global-routing overflow in the central third: %d horizontal gcells (overflow %d), "
          "%d vertical gcells (overflow %d), %s" % (h_gcells, h_overflow, v_gcells, v_overflow, overflow_source))
    if unrouted:
        print("FAIL: %d nets on the reported paths are not routed" % unrouted)
        return 1
    print("SOW REPORT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
