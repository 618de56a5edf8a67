#!/usr/bin/env python3
"""Time the routed layout with the hand-off SDC views and with the block's own constraints, and
compare the worst setup and hold slack of each port group."""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from math import nan
from pathlib import Path

from layout_session import SessionError, add_session_arguments, run_openroad, work_folder

HERE = Path(__file__).resolve().parent
SIDES = ("max", "min")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PORTS_LINE = re.compile(r"^ports (\w+) (\d+)$")
SLACK_LINE = re.compile(r"^(slack|same) (\w+) (max|min) (-?[\d.]+) (\S+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$")
NONE_LINE = re.compile(r"^(none|none_same) (\w+) (max|min)$")
REFERENCE_LINE = re.compile(r"^reference (\w+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
MEAN_LINE = re.compile(r"^# (SS|TT|FF) ((?:\w+ -?[\d.]+ ?)+)$", re.M)

# A budget is a port delay from a clock, a bound a maximum delay alone. The hold of a bound is
# a false path, and scan_en is held by case analysis, so those sides have no path.
GROUPS = (
    ("s_axis_in", "from", "s_axis_tdata[*] s_axis_tvalid s_axis_tlast", "budget", "budget"),
    ("s_axis_tready", "to", "s_axis_tready", "budget", "budget"),
    ("m_axis_out", "to", "m_axis_tdata[*] m_axis_tvalid m_axis_tlast", "budget", "budget"),
    ("m_axis_tready", "from", "m_axis_tready", "budget", "budget"),
    ("pt_in", "from", "pt_in[*]", "budget", "budget"),
    ("pt_out", "to", "pt_out[*]", "budget", "budget"),
    ("ahb_in", "from", "ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready",
     "budget", "budget"),
    ("ahb_out", "to", "ahb_hreadyout ahb_hrdata[*] ahb_hresp", "budget", "budget"),
    ("resets", "from", "rst_n hresetn", "bound", "bound"),
    ("scan_in", "from", "scan_in[*]", "bound", "budget"),
    ("scan_out", "to", "scan_out[*]", "bound", "budget"),
    ("scan_en", "from", "scan_en", "untimed", "untimed"),
    ("registers", "internal", "", "internal", "internal"),
)
TIMED_SIDES = {"budget": SIDES, "internal": SIDES, "bound": ("max",), "untimed": ()}


class CheckError(Exception):
    pass


def view_means(path, corner):
    """{clock: ps} from the view's first lines, the mean arrival that all its port delays hold."""
    match = MEAN_LINE.search(Path(path).read_text()[:4096])
    if not match:
        raise CheckError("%s gives no mean clock arrivals in its first lines" % path)
    if match.group(1) != corner:
        raise CheckError("%s is the view of %s, given for %s" % (path, match.group(1), corner))
    words = match.group(2).split()
    return {clock: float(value) for clock, value in zip(words[0::2], words[1::2])}


def parasitics_faults(log, spef):
    """Lines of the session log that report parasitics not read."""
    faults = []
    for line in Path(log).read_text().splitlines():
        named = ("WARNING" in line or "ERROR" in line) and spef in line
        if named or ".spef line" in line or "have no parasitics" in line:
            faults.append(line)
    return faults


def session(arguments, mode, corner, source, sdc, work, paths=""):
    """Result lines of view_timing.tcl with one mode's constraints or view at one corner, with the
    same paths as those given in paths."""
    name = "%s_%s_%s" % (source, mode, corner)
    out = work / (name + ".txt")
    log = work / (name + ".log")
    if out.exists():
        out.unlink()
    spef = str(Path(arguments.spef).resolve())
    groups = "\n".join("%s|%s|%s" % group[:3] for group in GROUPS)
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_CORNER=corner, LAYOUT_PARASITICS="spef",
                       LAYOUT_DEF=str(Path(arguments.def_file).resolve()), LAYOUT_SPEF=spef,
                       LAYOUT_SDC=str(Path(sdc).resolve()), LAYOUT_WORK=str(work), LAYOUT_OUT=str(out),
                       VIEW_GROUPS=groups, VIEW_SOURCE=source, VIEW_PATHS=paths)
    command = [arguments.timer, "-exit", "-no_init", "-threads", str(arguments.threads), str(HERE / "view_timing.tcl")]
    returncode = run_openroad(command, environment, log, arguments.timeout)
    lines = out.read_text().splitlines() if out.exists() else []
    errors = [line[6:] for line in lines if line.startswith("error ")]
    if errors:
        raise SessionError("%s: %s" % (name, "; ".join(errors)))
    if returncode != 0 or "done" not in lines:
        raise SessionError("%s: the timer ended with exit %d (log %s)" % (name, returncode, log))
    faults = parasitics_faults(log, spef)
    if faults:
        raise SessionError("%s: %d parasitics faults, first: %s" % (name, len(faults), faults[0]))
    return name, parse(lines, name)


def parse(lines, name):
    result = {"ports": {}, "slack": {}, "same": {}, "reference": {}}
    for line in lines:
        ports = PORTS_LINE.match(line)
        slack = SLACK_LINE.match(line)
        none = NONE_LINE.match(line)
        reference = REFERENCE_LINE.match(line)
        if ports:
            result["ports"][ports.group(1)] = int(ports.group(2))
        elif slack:
            kind, group, side, value, clock, start, end, capture, credit = slack.groups()
            result[kind][group, side] = {"slack": float(value), "clock": clock, "start": start, "end": end,
                                         "capture": float(capture), "credit": float(credit)}
        elif none:
            kind, group, side = none.groups()
            result["slack" if kind == "none" else "same"][group, side] = None
        elif reference:
            clock, pin, late, early, mean = reference.groups()
            result["reference"][clock] = {"pin": pin, "max": float(late), "min": float(early), "mean": float(mean)}
        elif line != "done":
            raise CheckError("%s: line not understood: %r" % (name, line))
    for group in GROUPS:
        if group[1] != "internal" and group[0] not in result["ports"]:
            raise CheckError("%s: no port count for %s" % (name, group[0]))
        for side in SIDES:
            if (group[0], side) not in result["slack"]:
                raise CheckError("%s: no %s result for %s" % (name, side, group[0]))
    return result


def reference_term(group, side, path, own, means, tolerance):
    """The slack with the view less that with the constraints that the clock reference explains.

    The constraints count a budget from the clock at the reference register with on-chip
    variation: an input launches at its late arrival for a maximum delay and at its early one for
    a minimum delay, and an output is captured at the arrival that the timer gives the check, with
    the common clock path credited. The view counts from the clock port with the mean arrival of
    its corner in every delay, and has no common clock path.
    """
    clock = path["clock"]
    if clock not in own["reference"]:
        raise CheckError("%s %s: no reference register for clock %s" % (group[0], side, clock))
    if clock not in means:
        raise CheckError("%s %s: the view gives no mean arrival of clock %s" % (group[0], side, clock))
    reference = own["reference"][clock]
    mean = means[clock]
    credit = path["credit"] if side == "max" else -path["credit"]
    if group[1] == "from":
        shift = reference[side] - mean if side == "max" else mean - reference[side]
        return shift - credit
    if min(abs(path["capture"] - reference[edge]) for edge in SIDES) > tolerance:
        raise CheckError("%s %s: captured at %.2f ps, not at the reference register (%.2f or %.2f ps)"
                         % (group[0], side, path["capture"], reference["max"], reference["min"]))
    shift = mean - path["capture"] if side == "max" else path["capture"] - mean
    return shift - credit


def compare(mode, corner, own, view, means, tolerance):
    rows = []
    faults = []

    # the view's arrivals against those of this layout at the view's corner
    for clock, reference in own["reference"].items():
        written = means.get(clock)
        if written is None or abs(written - reference["mean"]) > tolerance:
            faults.append("%s %s: the mean arrival of %s is %.2f ps, the view gives %s"
                          % (mode, corner, clock, reference["mean"], "none" if written is None else "%.2f ps" % written))

    for group in GROUPS:
        name = group[0]
        kind = group[3 + MODES.index(mode)]
        if group[1] != "internal" and own["ports"][name] != view["ports"][name]:
            faults.append("%s %s %s: %d ports with the constraints, %d with the view"
                          % (mode, corner, name, own["ports"][name], view["ports"][name]))
        for side in SIDES:
            mine = own["slack"][name, side]
            theirs = view["slack"][name, side]
            if side not in TIMED_SIDES[kind]:
                if mine is not None or theirs is not None:
                    faults.append("%s %s %s %s: a path where the constraints time none" % (mode, corner, name, side))
                continue
            same = own["same"].get((name, side))
            if mine is None or theirs is None or same is None:
                faults.append("%s %s %s %s: no path with the %s" % (mode, corner, name, side, "view" if theirs is None
                                                                    else "constraints"))
                continue
            if same["clock"] != theirs["clock"]:
                faults.append("%s %s %s %s: clock %s with the constraints, %s with the view"
                              % (mode, corner, name, side, same["clock"], theirs["clock"]))
                continue
            term = reference_term(group, side, same, own, means, tolerance) if kind == "budget" else 0.0
            residual = theirs["slack"] - same["slack"] - term
            status = "ok" if abs(residual) <= tolerance else "FAIL"
            if status != "ok":
                faults.append("%s %s %s %s: the view differs by %+.2f ps beyond the reference term"
                              % (mode, corner, name, side, residual))
            rows.append({"mode": mode, "corner": corner, "group": name, "side": side, "own": mine, "view": theirs,
                         "same": same, "term": term, "residual": residual, "status": status})
    return rows, faults


def worst_paths(result):
    """The worst paths of a session, as view_timing.tcl takes them to time again."""
    return "\n".join("%s|%s|%s|%s" % (group, side, path["start"], path["end"])
                     for (group, side), path in sorted(result["slack"].items()) if path is not None)


def report(rows, faults, results, means, modes, corners, tolerance, work):
    with open(work / "paths.txt", "w") as paths:
        for row in rows:
            paths.write("%s %s %s %s constraints %s -> %s, view %s -> %s\n"
                        % (row["mode"], row["corner"], row["group"], row["side"], row["own"]["start"],
                           row["own"]["end"], row["view"]["start"], row["view"]["end"]))

    print("worst slack with the constraints and with the SDC views, same layout, corner and mode; the view's worst")
    print("path with the constraints; the part of the difference that the clock reference explains, and the rest (ps)")
    print("%-5s %-6s %-14s %-5s %9s %9s %9s %10s %9s  %s"
          % ("mode", "corner", "group", "side", "own", "view", "own path", "reference", "residual", ""))
    for row in rows:
        print("%-5s %-6s %-14s %-5s %9.2f %9.2f %9.2f %+10.2f %+9.2f  %s"
              % (row["mode"], row["corner"], row["group"], row["side"], row["own"]["slack"], row["view"]["slack"],
                 row["same"]["slack"], row["term"], row["residual"], row["status"]))
    for mode in modes:
        for corner in corners:
            for clock, reference in sorted(results["own_%s_%s" % (mode, corner)]["reference"].items()):
                print("%s %s %s: mean arrival %.2f ps, in the view %.2f ps; the constraints count from %s, late %.2f ps, "
                      "early %.2f ps" % (mode, corner, clock, reference["mean"], means[mode, corner].get(clock, nan),
                                         reference["pin"], reference["max"], reference["min"]))
    print("largest residual of each mode, corner and check (ps)")
    for mode in modes:
        for corner in corners:
            for side, check in zip(SIDES, ("setup", "hold")):
                residuals = [row["residual"] for row in rows
                             if (row["mode"], row["corner"], row["side"]) == (mode, corner, side)]
                if residuals:
                    print("%-5s %-2s %-5s %+6.2f over %d group sides"
                          % (mode, corner, check, max(residuals, key=abs), len(residuals)))

    if not rows:
        faults.append("no group side was compared")
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        return 1
    worst = max(abs(row["residual"]) for row in rows)
    print("VIEW TIMING PASS: %d group sides within %.2f ps of the constraints after the reference term "
          "(largest residual %.2f ps)" % (len(rows), tolerance, worst))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", action="append", required=True, metavar="MODE=SDC",
                        help="the block's own constraints of a mode, repeated")
    parser.add_argument("--view", action="append", required=True, metavar="MODE:CORNER=SDC",
                        help="the hand-off SDC view of a mode at a corner, repeated")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode to time, repeated (default both)")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner, repeated (default all three)")
    parser.add_argument("--timer", required=True, help="timing program that runs view_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest residual difference in ps")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at a time")
    add_session_arguments(parser)
    arguments = parser.parse_args()
    modes = arguments.mode or list(MODES)
    corners = arguments.corner or list(CORNERS)
    cases = [(mode, corner) for mode in modes for corner in corners]

    try:
        constraints = dict(item.split("=", 1) for item in arguments.constraints)
        views = {tuple(item.split("=", 1)[0].split(":")): item.split("=", 1)[1] for item in arguments.view}
        for mode, corner in cases:
            if mode not in constraints or (mode, corner) not in views:
                raise CheckError("mode %s at %s needs --constraints %s=SDC and --view %s:%s=SDC"
                                 % (mode, corner, mode, mode, corner))
        work = work_folder(arguments, *[constraints[mode] for mode in modes] + [views[case] for case in cases])
        means = {case: view_means(views[case], case[1]) for case in cases}
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(session, arguments, mode, corner, "view", views[mode, corner], work)
                       for mode, corner in cases]
            results = dict(future.result() for future in futures)
            futures = [pool.submit(session, arguments, mode, corner, "own", constraints[mode], work,
                                   worst_paths(results["view_%s_%s" % (mode, corner)]))
                       for mode, corner in cases]
            results.update(future.result() for future in futures)
        rows = []
        faults = []
        for mode, corner in cases:
            more_rows, more_faults = compare(mode, corner, results["own_%s_%s" % (mode, corner)],
                                             results["view_%s_%s" % (mode, corner)], means[mode, corner],
                                             arguments.tolerance)
            rows += more_rows
            faults += more_faults
    except (CheckError, SessionError, OSError, ValueError) as error:
        print("view_timing: %s" % error, file=sys.stderr)
        return 1
    return report(rows, faults, results, means, modes, corners, arguments.tolerance, work)


if __name__ == "__main__":
    sys.exit(main())
