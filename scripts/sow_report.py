#!/usr/bin/env python3
"""The statement of work's report on a routed layout: setup slack and routed wire length of the
bank-to-lane paths and the pass-through bus, and global-routing overflow in the central third.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

from congestion_count import ENTRY
from layout_db import overlap
from layout_session import SessionError, add_session_arguments, run_openroad, timing_session, work_folder

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
CLASSES = {
    "bank_to_read": ("bank to lane", "frame bank read data to bank read registers"),
    "read_to_windows": ("bank to lane", "bank read registers to lane windows"),
    "windows_to_pixels": ("bank to lane", "lane windows to lane pixel registers"),
    "pixels_to_lanes": ("bank to lane", "lane pixel registers to lane registers"),
    "pt_in_to_stage1": ("pass-through bus", "pt_in to stage 1"),
    "stage1_to_stage2": ("pass-through bus", "stage 1 to stage 2"),
    "stage2_to_pt_out": ("pass-through bus", "stage 2 to pt_out"),
}
DIE = re.compile(r"^die ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
LAYER = re.compile(r"^layer (\w+) (HORIZONTAL|VERTICAL|NONE)$")
CLASS = re.compile(r"^class (\w+) (-?[\d.]+) (\S+) (\S+)$")
NET = re.compile(r"^(path|net) (\w+) (\S+)$")
LENGTH = re.compile(r"^(length|unrouted|missing) (path|net) (\w+) (\S+)(?: ([\d.]+))?$")
TABLE_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


class ReportError(Exception):
    pass


class Class:
    def __init__(self, slack, start, end):
        self.slack = slack
        self.start = start
        self.end = end
        self.path = {}
        self.nets = {}


def measure(arguments, work):
    """Layout, layers and classes as the timing session found them."""
    out = work / "classes.txt"
    lines = timing_session(arguments, HERE / "sow_report.tcl", "SS", arguments.sdc, out, work / "classes.log")

    die = None
    layers = {}
    classes = {}
    finished = False
    for line in lines:
        die_match = DIE.match(line)
        layer_match = LAYER.match(line)
        class_match = CLASS.match(line)
        net_match = NET.match(line)
        if die_match:
            die = tuple(float(value) for value in die_match.groups())
        elif layer_match:
            layers[layer_match.group(1)] = layer_match.group(2).lower()
        elif class_match:
            label, slack, start, end = class_match.groups()
            classes[label] = Class(float(slack), start, end)
        elif net_match:
            kind, label, name = net_match.groups()
            if label not in classes:
                raise ReportError("net %s listed before its class %s in %s" % (name, label, out))
            getattr(classes[label], "path" if kind == "path" else "nets")[name] = None
        elif line == "done":
            finished = True
        else:
            raise ReportError("line not understood in %s: %r" % (out, line))
    if not finished or die is None or not layers:
        raise ReportError("the measurement did not finish (%s)" % out)
    missing = [label for label in CLASSES if label not in classes]
    if missing:
        raise ReportError("no paths for %s" % ", ".join(missing))
    for label, found in classes.items():
        if not found.path or not found.nets:
            raise ReportError("%s: no nets listed" % label)
    return die, layers, classes, out


def wire_lengths(arguments, nets_file, classes, work):
    """Routed length of every listed net, in um."""
    out = work / "lengths.txt"
    log = work / "lengths.log"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_DEF=str(Path(arguments.def_file).resolve()),
                       LAYOUT_NETS=str(nets_file), LAYOUT_OUT=str(out))
    command = ["openroad", "-python", "-exit", "-no_init", str(HERE / "wire_length.py")]
    returncode = run_openroad(command, environment, log, arguments.timeout)
    if returncode != 0 or not out.exists():
        raise ReportError("OpenROAD ended with exit %d (log %s)" % (returncode, log))
    finished = False
    for line in out.read_text().splitlines():
        match = LENGTH.match(line)
        if line == "done":
            finished = True
        elif not match:
            raise ReportError("line not understood in %s: %r" % (out, line))
        elif match.group(1) != "length":
            raise ReportError("net %s of %s is %s in the DEF" % (match.group(4), match.group(3),
                                                                 "not routed" if match.group(1) == "unrouted" else "not"))
        else:
            kind, label, name, length = match.group(2, 3, 4, 5)
            getattr(classes[label], "path" if kind == "path" else "nets")[name] = float(length)
    if not finished:
        raise ReportError("the length measurement did not finish (%s)" % out)
    for label, found in classes.items():
        unmeasured = [name for name, length in list(found.path.items()) + list(found.nets.items()) if length is None]
        if unmeasured:
            raise ReportError("%s: %d nets without a length, first %s" % (label, len(unmeasured), unmeasured[0]))


def router_table(log):
    """Total overflow by layer in the last congestion table of a global-route log."""
    text = Path(log).read_text()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise ReportError("%s has no final congestion report" % log)
    rows = text[start:].splitlines()[1:]
    if not rows or not rows[0].startswith("Layer"):
        raise ReportError("the final congestion report of %s has no header line" % log)
    layers = {}
    total = None
    for line in rows[1:]:
        if not line.strip() or line.startswith("-"):
            if total is not None:
                break
            continue
        match = TABLE_ROW.match(line)
        if not match:
            raise ReportError("line not understood in the congestion table of %s: %r" % (log, line))
        if match.group(1) == "Total":
            total = int(match.group(6))
        else:
            layers[match.group(1)] = int(match.group(6))
    if total is None or not layers:
        raise ReportError("the final congestion report of %s has no total" % log)
    if sum(layers.values()) != total:
        raise ReportError("the layers of the congestion table in %s do not add up to its total" % log)
    return layers, total


def central_overflow(report, third):
    """Overflowing gcells and their overflow in the central third, by direction."""
    text = Path(report).read_text()
    entries = list(ENTRY.finditer(text))
    if len(entries) != text.count("violation type:"):
        raise ReportError("%s has %d entries, of which %d can be read" % (report, text.count("violation type:"),
                                                                          len(entries)))
    counts = {"horizontal": [0, 0], "vertical": [0, 0]}
    for match in entries:
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        if overlap(box, third) > 0:
            counts[match.group(1).lower()][0] += 1
            counts[match.group(1).lower()][1] += int(match.group(4))
    return counts, len(entries)


def overflow(arguments, die, layers, die_layers, die_total):
    left, bottom, right, top = die
    third = (left + (right - left) / 3, bottom, left + 2 * (right - left) / 3, top)
    unknown = [name for name in die_layers if name not in layers]
    if unknown:
        raise ReportError("the router's table names layers that the layout lacks: %s" % ", ".join(unknown))
    # the router leaves its congestion report empty, or writes none, where nothing overflows
    report = Path(arguments.congestion)
    if report.is_file():
        counts, entries = central_overflow(report, third)
    elif die_total == 0:
        counts, entries = {"horizontal": [0, 0], "vertical": [0, 0]}, 0
    else:
        raise ReportError("no congestion report %s, although %s counts overflow" % (report, arguments.route_log))
    if die_total and not entries:
        raise ReportError("%s counts overflow %d, and %s lists no gcell" % (arguments.route_log, die_total, report))
    # The report gives each gcell's overflow by direction, not by layer. A layer's share in the
    # central third is therefore exact only where the layer has none on the whole die.
    rows = []
    for name, total in die_layers.items():
        direction = layers[name]
        if total == 0:
            central = "0"
        else:
            central = "at most %d" % min(total, counts.get(direction, [0, 0])[1])
        rows.append((name, direction, total, central))
    return third, rows, die_total, counts


def repository_path(path):
    """A path inside the repository, relative to its root, whether or not links were resolved in it."""
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, ROOT)
    if not relative.startswith(".."):
        return relative
    real = os.path.realpath(absolute)
    for entry in sorted(ROOT.iterdir()):
        target = os.path.realpath(entry)
        if entry.is_symlink() and (real == target or real.startswith(target + os.sep)):
            return os.path.join(entry.name, os.path.relpath(real, target))
    raise ReportError("%s lies outside the repository %s" % (path, ROOT))


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout.strip()


def layout_identity(def_file, inputs):
    """Repository-relative layout folder, SHA-256 of its routed DEF, and the last commit that
    changed the flow's inputs, so that the same layout gives the same report from any later commit."""
    digest = hashlib.sha256()
    with open(def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    missing = [path for path in inputs if not (ROOT / path).exists()]
    if missing:
        raise ReportError("the flow inputs %s are not in the repository" % ", ".join(missing))
    commit = git("log", "-1", "--format=%H", "--", *inputs)
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise ReportError("no commit changed the flow inputs %s" % ", ".join(inputs))
    if git("status", "--porcelain", "--", *inputs):
        print("sow_report: note: the flow inputs have uncommitted changes; the report names their last commit",
              file=sys.stderr)
    return repository_path(os.path.dirname(def_file) or "."), digest.hexdigest(), commit[:7]


def input_list(inputs):
    names = ["``%s``" % (path.rstrip("/") + "/" if (ROOT / path).is_dir() else path) for path in inputs]
    return names[0] if len(names) == 1 else "%s and %s" % (", ".join(names[:-1]), names[-1])


def table_rows(classes):
    for label, (group, name) in CLASSES.items():
        found = classes[label]
        yield (group, name, found.slack, sum(found.path.values()), len(found.nets), sum(found.nets.values()),
               max(found.nets.values()), found.start, found.end)


def group_rows(classes):
    """Worst slack and routed wire of each group of classes, nets counted once."""
    groups = {}
    for label, (group, name) in CLASSES.items():
        found = classes[label]
        slack, nets = groups.get(group, (None, {}))
        slack = found.slack if slack is None else min(slack, found.slack)
        nets.update(found.nets)
        groups[group] = (slack, nets)
    for group, (slack, nets) in groups.items():
        yield group, slack, len(nets), sum(nets.values())


def write_text(arguments, classes, third, layer_rows, die_total, counts):
    print("layout %s, parasitics %s" % (arguments.def_file, arguments.spef))
    print("functional mode, slow corner, setup")
    print()
    print("%-18s %-44s %10s %11s %6s %12s %11s" % ("group", "class", "slack ps", "path um", "nets", "class um",
                                                   "longest um"))
    for group, name, slack, path, nets, total, longest, start, end in table_rows(classes):
        print("%-18s %-44s %10.1f %11.1f %6d %12.1f %11.1f" % (group, name, slack, path, nets, total, longest))
        print("%-18s   worst path %s -> %s" % ("", start, end))
    for group, slack, nets, total in group_rows(classes):
        print("%-18s %-44s %10.1f %11s %6d %12.1f" % (group, "all classes", slack, "", nets, total))
    print()
    print("central third x %.3f to %.3f um, y %.3f to %.3f um" % (third[0], third[2], third[1], third[3]))
    print("%-6s %-11s %10s %14s" % ("layer", "direction", "die", "central third"))
    for name, direction, total, central in layer_rows:
        print("%-6s %-11s %10d %14s" % (name, direction, total, central))
    print("%-6s %-11s %10d" % ("total", "", die_total))
    for direction, (gcells, excess) in counts.items():
        print("central third, %s: %d gcells over capacity, overflow %d" % (direction, gcells, excess))


def write_rst(arguments, classes, third, layer_rows, die_total, counts, identity):
    folder, checksum, commit = identity
    lines = [
        "Statement of work report",
        "========================",
        "",
        "This file is generated by ``make sow-report`` (``scripts/sow_report.py``). It reports the",
        "routed layout in ``%s``, whose DEF has the SHA-256" % folder,
        "``%s``." % checksum,
        "The last commit that changed the flow's inputs,",
        "%s, is %s." % (input_list(arguments.inputs), commit),
        "",
        "Setup slack is taken in functional mode at the slow corner (SS, 0.63 V, 100 C), with the",
        "on-chip variation and clock uncertainty of the functional constraints and the layout's SPEF.",
        "Each class is the set of paths that start and end at the named points. The bank-to-lane",
        "classes follow the frame data from the read-data pins of the frame banks through each",
        "register stage to the lane registers. Wire lengths are those of the routed nets. The worst",
        "path's wire is the sum over its nets, and the class's wire is the sum over every net that",
        "lies on some path of the class.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 20 20 20",
        "",
        "   * - Paths",
        "     - Worst setup slack (ps)",
        "     - Nets",
        "     - Routed wire (um)",
    ]
    for group, slack, nets, total in group_rows(classes):
        lines += ["   * - %s" % group, "     - %+.1f" % slack, "     - {:,}".format(nets), "     - {:,.1f}".format(total)]
    lines += [
        "",
        "By class:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 30 10 10 8 12 12",
        "",
        "   * - Paths",
        "     - Class",
        "     - Worst setup slack (ps)",
        "     - Worst path wire (um)",
        "     - Nets",
        "     - Class wire (um)",
        "     - Longest net (um)",
    ]
    ends = []
    for group, name, slack, path, nets, total, longest, start, end in table_rows(classes):
        lines += [
            "   * - %s" % group,
            "     - %s" % name,
            "     - %+.1f" % slack,
            "     - {:,.1f}".format(path),
            "     - {:,}".format(nets),
            "     - {:,.1f}".format(total),
            "     - {:,.1f}".format(longest),
        ]
        ends += ["   * - %s" % name, "     - ``%s``" % start, "     - ``%s``" % end]
    lines += [
        "",
        "The worst path of each class starts and ends at these pins.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 35 35",
        "",
        "   * - Class",
        "     - Start",
        "     - End",
    ] + ends
    lines += [
        "",
        "The central third of the outline spans x = %.3f to %.3f um and y = %.3f to %.3f um." % (
            third[0], third[2], third[1], third[3]),
        "The overflow by layer over the whole die is the final congestion table of the global route",
        "of the same flow run.",
        "The router reports the gcells that overflow by direction only, so a layer's overflow in the",
        "central third is exact where the layer has none on the whole die, and is otherwise bounded by",
        "the overflow of its direction there.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 20 20 30 30",
        "",
        "   * - Layer",
        "     - Direction",
        "     - Overflow, whole die",
        "     - Overflow, central third",
    ]
    for name, direction, total, central in layer_rows:
        lines += ["   * - %s" % name, "     - %s" % direction, "     - %d" % total, "     - %s" % central]
    lines += ["   * - Total", "     -", "     - %d" % die_total,
              "     - %d" % sum(excess for gcells, excess in counts.values())]
    lines += [
        "",
        "In the central third %d horizontal and %d vertical gcells are over capacity." % (
            counts["horizontal"][0], counts["vertical"][0]),
        "",
    ]
    Path(arguments.rst).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--congestion", required=True, help="congestion report of the global router")
    parser.add_argument("--route-log", required=True, help="log of the global route, for its final table")
    parser.add_argument("--rst", help="write the report as reStructuredText to this file")
    parser.add_argument("--inputs", nargs="+", required=True,
                        help="repository paths that the layout is built from, for the commit that names it")
    add_session_arguments(parser)
    arguments = parser.parse_args()

    try:
        identity = layout_identity(arguments.def_file, arguments.inputs)
        work = work_folder(arguments, arguments.sdc, arguments.route_log)
        die_layers, die_total = router_table(arguments.route_log)
        die, layers, classes, nets_file = measure(arguments, work)
        wire_lengths(arguments, nets_file, classes, work)
        third, layer_rows, die_total, counts = overflow(arguments, die, layers, die_layers, die_total)
    except (ReportError, SessionError, OSError) as error:
        print("sow_report: %s" % error, file=sys.stderr)
        return 1

    write_text(arguments, classes, third, layer_rows, die_total, counts)
    if arguments.rst:
        write_rst(arguments, classes, third, layer_rows, die_total, counts, identity)
    print("SOW REPORT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
