"""Clock trees of the tree step's runs on several placements, side by side.

Each variant is one run of the flow's tree step: the cells of its trees as scripts/clock_tree_cells.tcl
writes them, the step's log (the tree builder's lines for each tree) and its timing report (the
registers' clock arrival). The tables compare the variants, then the variants named by --base and
--release tree by tree, their largest tree buffers, the islands near the trees and the placement
that the step starts from (the two placed DEFs). Exits 1 on a missing file or a report that it
cannot read.
"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import layout_db

TREE_LINE = re.compile(r'\[INFO CTS-0098\] Clock net "(.*)"')
LEAVES = re.compile(r"\[INFO CTS-0100\]\s+Leaf buffers (\d+)")
DEPTH = re.compile(r"\[INFO CTS-0102\]\s+Path depth (\d+) - (\d+)")
SINKS = re.compile(r"\[INFO CTS-0099\]\s+Sinks (\d+)")
LATENCY = re.compile(r"\[INFO CTS-0901\]\s+Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps, "
                     r"largest slew at a register ([\d.]+) ps, wire (\d+) um")
HOLD_BUFFERS = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
ARRIVAL = re.compile(r"^clk (slow|fast) registers\s+(\d+): min\s+([-\d.]+) mean\s+([-\d.]+) max\s+([-\d.]+) ps, "
                     r"spread\s+([-\d.]+) ps")
LARGEST = "BUFx24"


class ReadError(Exception):
    pass


def text_of(path):
    if not Path(path).is_file():
        raise ReadError("no file %s" % path)
    return Path(path).read_text()


def read_cells(path):
    """Tree cells, islands and clock gates of a clock_tree_cells.tcl file."""
    cells = []
    islands = {}
    gates = {}
    for number, line in enumerate(text_of(path).splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "cell" and len(words) == 14:
                cells.append(dict(name=words[1], master=words[2].split("_ASAP7")[0], x=float(words[3]),
                                  y=float(words[4]), level=int(words[5]), tree=words[6], owner=words[7],
                                  loads=int(words[8]), sinks=int(words[9]), span=float(words[10]),
                                  hpwl=float(words[11])))
                continue
            if words[0] == "island" and len(words) == 6:
                islands[words[1]] = tuple(float(word) for word in words[2:6])
                continue
            if words[0] == "gate" and len(words) == 4:
                gates[words[1]] = (float(words[2]), float(words[3]))
                continue
        except ValueError as error:
            raise ReadError("%s line %d: %s" % (path, number, error))
        raise ReadError("%s line %d not read: %s" % (path, number, line))
    if not cells:
        raise ReadError("%s: no tree cell" % path)
    return cells, islands, gates


def read_log(path):
    """{tree: figures} from the tree builder's lines of the step's log, and the hold buffers."""
    trees = {}
    current = None
    hold_buffers = None
    for line in text_of(path).splitlines():
        match = TREE_LINE.search(line)
        if match:
            current = match.group(1)
            trees[current] = {}
            continue
        for key, pattern in (("sinks", SINKS), ("leaves", LEAVES), ("depth", DEPTH), ("latency", LATENCY)):
            match = pattern.search(line)
            if match and current is not None:
                trees[current][key] = match.groups()
        match = HOLD_BUFFERS.search(line)
        if match:
            hold_buffers = int(match.group(1))
    if not trees:
        raise ReadError("%s: no tree of the tree builder" % path)
    for tree, figures in trees.items():
        if set(figures) != {"sinks", "leaves", "depth", "latency"}:
            raise ReadError("%s: tree %s lacks %s" % (path, tree, ", ".join(
                sorted({"sinks", "leaves", "depth", "latency"} - set(figures)))))
    if hold_buffers is None:
        raise ReadError("%s: no hold repair" % path)
    result = {}
    for tree, figures in trees.items():
        latency = figures["latency"]
        result[tree] = dict(sinks=int(figures["sinks"][0]), leaves=int(figures["leaves"][0]),
                            depth=int(figures["depth"][1]), latency=float(latency[1]), skew=float(latency[2]),
                            slew=float(latency[3]), wire=int(latency[4]))
    return result, hold_buffers


def read_arrivals(path):
    arrivals = {}
    for line in text_of(path).splitlines():
        match = ARRIVAL.match(line)
        if match:
            arrivals[match.group(1)] = dict(mean=float(match.group(4)), spread=float(match.group(6)))
    if set(arrivals) != {"slow", "fast"}:
        raise ReadError("%s: no register arrival at both corners" % path)
    return arrivals


def box_distance(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def island_boxes(islands):
    """Box of each island from the boxes of its cells."""
    boxes = {}
    for name, box in islands.items():
        match = re.match(r"(.*?i\d+_\d+)_", name)
        if match is None:
            raise ReadError("spare cell %s has no island in its name" % name)
        old = boxes.get(match.group(1), box)
        boxes[match.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def nearest(x, y, boxes):
    return min(box_distance(x, y, box) for box in boxes.values())


def tree_name(tree):
    return tree.replace("\\", "")


def variants_table(variants):
    print("%-10s %6s %6s %7s %7s %8s %9s %8s %8s %8s %6s" % (
        "variant", "cells", LARGEST, "leaves", "wire", "latest", "mean SS", "spread", "spread", "hold", "tree"))
    print("%-10s %6s %6s %7s %7s %8s %9s %8s %8s %8s %6s" % (
        "", "", "", "", "um", "tree ps", "ps", "SS ps", "FF ps", "buffers", "most"))
    for name, variant in variants.items():
        largest = [cell for cell in variant["cells"] if cell["master"] == LARGEST]
        by_tree = Counter(cell["tree"] for cell in largest).most_common(1)
        print("%-10s %6d %6d %7d %7d %8.1f %9.1f %8.1f %8.1f %8d %6s" % (
            name, len(variant["cells"]), len(largest), sum(tree["leaves"] for tree in variant["trees"].values()),
            sum(tree["wire"] for tree in variant["trees"].values()),
            max(tree["latency"] for tree in variant["trees"].values()), variant["arrivals"]["slow"]["mean"],
            variant["arrivals"]["slow"]["spread"], variant["arrivals"]["fast"]["spread"], variant["hold_buffers"],
            "%d" % by_tree[0][1] if by_tree else "0"))
    print("(tree most: the largest count of %s in one tree)" % LARGEST)


def masters_table(variants, names):
    def drive(master):
        match = re.search(r"x(\d+)", master)
        return (int(match.group(1)) if match else 0, master)

    masters = sorted({cell["master"] for name in names for cell in variants[name]["cells"]}, key=drive)
    print("%-10s " % "master" + " ".join("%9s" % name for name in names))
    for master in masters:
        print("%-10s " % master + " ".join(
            "%9d" % sum(cell["master"] == master for cell in variants[name]["cells"]) for name in names))


def trees_table(base, release, base_name, release_name):
    base_largest = Counter(cell["tree"] for cell in base["cells"] if cell["master"] == LARGEST)
    release_largest = Counter(cell["tree"] for cell in release["cells"] if cell["master"] == LARGEST)
    print("%-26s %6s  %-26s  %-26s  %s" % ("tree (net)", "sinks", base_name + ": leaves depth ps um " + LARGEST,
                                            release_name, "owner"))
    for tree, figures in base["trees"].items():
        other = release["trees"].get(tree)
        if other is None:
            raise ReadError("tree %s is missing in %s" % (tree, release_name))
        print("%-26s %6d  %4d %2d %6.1f %5d %3d   %4d %2d %6.1f %5d %3d  %s" % (
            tree_name(tree)[:26], figures["sinks"], figures["leaves"], figures["depth"], figures["latency"],
            figures["wire"], base_largest.get(tree, 0), other["leaves"], other["depth"], other["latency"],
            other["wire"], release_largest.get(tree, 0), tree_name(owner_of(tree, base["cells"]))))
    for tree in set(base_largest) | set(release_largest):
        if tree not in base["trees"]:
            raise ReadError("tree cells under net %s, which is no tree of the log" % tree)


def owner_of(tree, cells):
    for cell in cells:
        if cell["tree"] == tree:
            return cell["owner"]
    raise ReadError("no tree cell under net %s" % tree)


def largest_table(variant, name):
    largest = [cell for cell in variant["cells"] if cell["master"] == LARGEST]
    leaves = [cell for cell in variant["cells"] if cell["sinks"] == cell["loads"]]
    print("%s: %d %s, %d of them leaves (of %d leaves)" % (
        name, len(largest), LARGEST, sum(cell in leaves for cell in largest), len(leaves)))
    if largest:
        levels = sorted(Counter(cell["level"] for cell in largest).items())
        print("  by level: " + ", ".join("%d: %d" % item for item in levels))
        print("  by tree: " + ", ".join("%s %d" % (tree_name(tree), count)
                                         for tree, count in Counter(cell["tree"] for cell in largest).most_common(6)))
        print("  drive %.1f pins on average over a span of %.1f um (half perimeter); "
              "all tree cells %.1f pins over %.1f um" % (
            statistics.mean(cell["loads"] for cell in largest), statistics.mean(cell["span"] for cell in largest),
            statistics.mean(cell["loads"] for cell in variant["cells"]),
            statistics.mean(cell["span"] for cell in variant["cells"])))


def leaves_of_tree(variants, names, tree):
    for name in names:
        cells = [cell for cell in variants[name]["cells"] if cell["tree"] == tree]
        if not cells:
            raise ReadError("no cell of tree %s in %s" % (tree, name))
        levels = sorted({cell["level"] for cell in cells})
        parts = []
        for level in levels:
            group = [cell for cell in cells if cell["level"] == level]
            masters = sorted(Counter(cell["master"] for cell in group).items())
            mix = ", ".join("%d %s" % (count, master) for master, count in masters)
            parts.append("level %d: %d cells (%s), %.1f pins over %.1f um" % (
                level, len(group), mix, statistics.mean(cell["loads"] for cell in group),
                statistics.mean(cell["span"] for cell in group)))
        print("%s, tree of %s (net %s):" % (name, tree_name(cells[0]["owner"]), tree_name(tree)))
        for part in parts:
            print("  " + part)


def island_figures(variants, names, boxes):
    print("tree cells by distance from the nearest island box of the layout with the islands:")
    bounds = (0.0, 1.0, 2.0, 5.0)
    print("  %-10s %6s " % ("variant", "cells") + " ".join("%9s" % ("<= %g um" % bound) for bound in bounds)
          + "  %s mean um  all mean um" % LARGEST)
    for name in names:
        cells = variants[name]["cells"]
        gaps = [nearest(cell["x"], cell["y"], boxes) for cell in cells]
        largest = [nearest(cell["x"], cell["y"], boxes) for cell in cells if cell["master"] == LARGEST]
        counts = " ".join("%9d" % sum(gap <= bound for gap in gaps) for bound in bounds)
        print("  %-10s %6d " % (name, len(cells)) + counts
              + "  %11.2f  %11.2f" % (statistics.mean(largest) if largest else float("nan"), statistics.mean(gaps)))


def gate_figures(variant, name, boxes):
    gaps = sorted((nearest(x, y, boxes), gate) for gate, (x, y) in variant["gates"].items())
    if not gaps:
        raise ReadError("no clock gate in %s" % name)
    print("%s: %d clock gates, nearest island box %.1f um (%s) to %.1f um, median %.1f um; %d within 5 um" % (
        name, len(gaps), gaps[0][0], tree_name(gaps[0][1]), gaps[-1][0], statistics.median(gap for gap, _ in gaps),
        sum(gap <= 5 for gap, _ in gaps)))


def same_trees(variants, pairs):
    """Trees with the same leaves, depth and wire in two variants."""
    for pair in pairs:
        first, second = pair.split(":")
        if first not in variants or second not in variants:
            raise ReadError("--same %s names no variant" % pair)
        trees = variants[first]["trees"]
        same = sum(1 for tree, figures in trees.items() if tree in variants[second]["trees"] and all(
            figures[key] == variants[second]["trees"][tree][key] for key in ("leaves", "depth", "wire")))
        later = sum(1 for tree, figures in trees.items() if tree in variants[second]["trees"] and (
            variants[second]["trees"][tree]["depth"] > figures["depth"]
            or variants[second]["trees"][tree]["latency"] > figures["latency"]))
        print("%s and %s: %d of %d trees with the same leaves, depth and wire; %d deeper or later in %s" % (
            first, second, same, len(trees), later, second))


def single_island(variants, name, reference, boxes_of):
    """Where the islands of a variant stand against the clock gates and the tree of another variant."""
    boxes = boxes_of(variants[name]["islands"])
    if not boxes:
        raise ReadError("variant %s has no island" % name)
    for island, box in sorted(boxes.items()):
        gates = sorted((box_distance(x, y, box), gate) for gate, (x, y) in variants[name]["gates"].items())
        near = [cell for cell in variants[reference]["cells"] if box_distance(cell["x"], cell["y"], box) <= 5]
        print("%s: island %s at %.1f to %.1f um by %.1f to %.1f um; nearest clock gate %.1f um (%s); "
              "tree cells of %s within 5 um: %d%s" % (
                  name, island, box[0], box[2], box[1], box[3], gates[0][0], tree_name(gates[0][1]), reference,
                  len(near), "".join(" %s (%s, level %d, %.1f um)" % (
                      cell["name"], cell["master"], cell["level"], box_distance(cell["x"], cell["y"], box))
                      for cell in near)))


def placement_figures(base_def, release_def, flow_home, prefix):
    masters = layout_db.read_lef(layout_db.platform_lefs(flow_home))
    base = layout_db.read_def(base_def, masters)
    release = layout_db.read_def(release_def, masters)
    for kind, pattern in (("flip-flops", layout_db.FLOP), ("clock gates", re.compile(r"^ICG"))):
        names = [name for name, component in base.components.items() if pattern.match(component.master)]
        if not names:
            raise ReadError("no %s in %s" % (kind, base_def))
        missing = [name for name in names if name not in release.components]
        if missing:
            raise ReadError("%s of %s missing in %s, first %s" % (kind, base_def, release_def, missing[0]))
        moves = []
        for name in names:
            first, second = base.components[name], release.components[name]
            moves.append(abs(first.x - second.x) + abs(first.y - second.y))
        moved = [move for move in moves if move > 1e-6]
        print("%s: %d, %d in another place (mean %.2f um, largest %.2f um, %d by more than 1 um)" % (
            kind, len(names), len(moved), statistics.mean(moved) if moved else 0.0, max(moves),
            sum(move > 1 for move in moves)))
    spares = [name for name in release.components if name.startswith(prefix)]
    print("spare cells in the placement with the islands: %d; in the other: %d" % (
        len(spares), sum(name.startswith(prefix) for name in base.components)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", action="append", required=True,
                        help="NAME=CELLS,LOG,TIMING: the tree cells, the step's log and its timing report")
    parser.add_argument("--base", required=True, help="variant of the layout without islands")
    parser.add_argument("--release", required=True, help="variant of the layout with islands")
    parser.add_argument("--bare", help="variant of the layout with islands, islands removed")
    parser.add_argument("--same", action="append", default=[],
                        help="FIRST:SECOND, two variants whose trees are compared one by one")
    parser.add_argument("--single", action="append", default=[],
                        help="variant with one or few islands, to place against the clock gates and the bare tree")
    parser.add_argument("--place-base", required=True, help="placed DEF that the base variant starts from")
    parser.add_argument("--place-release", required=True, help="placed DEF that the release variant starts from")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--spare-prefix", required=True)
    arguments = parser.parse_args()
    try:
        variants = {}
        for text in arguments.variant:
            match = re.fullmatch(r"([\w-]+)=([^,]+),([^,]+),([^,]+)", text)
            if match is None:
                raise ReadError("variant %s is not NAME=CELLS,LOG,TIMING" % text)
            name, cells_file, log_file, timing_file = match.groups()
            cells, islands, gates = read_cells(cells_file)
            trees, hold_buffers = read_log(log_file)
            variants[name] = dict(cells=cells, islands=islands, gates=gates, trees=trees, hold_buffers=hold_buffers,
                                  arrivals=read_arrivals(timing_file))
        for name in (arguments.base, arguments.release) + ((arguments.bare,) if arguments.bare else ()):
            if name not in variants:
                raise ReadError("no variant %s" % name)
        boxes = island_boxes(variants[arguments.release]["islands"])
        if not boxes:
            raise ReadError("variant %s has no island" % arguments.release)
        if variants[arguments.base]["islands"]:
            raise ReadError("variant %s has islands" % arguments.base)

        print("Tree step on each placement (tree cells: those that the tree builder made)")
        variants_table(variants)
        print()
        print("Tree cells by master")
        masters_table(variants, [name for name in (arguments.base, arguments.release, arguments.bare) if name])
        print()
        print("Trees of %s and %s (the tree builder's figures: leaves, depth, latest latency, wire)" % (
            arguments.base, arguments.release))
        trees_table(variants[arguments.base], variants[arguments.release], arguments.base, arguments.release)
        same_trees(variants, arguments.same)
        print()
        print("Largest tree buffers")
        for name in (arguments.base, arguments.release):
            largest_table(variants[name], name)
        gained = Counter(cell["tree"] for cell in variants[arguments.release]["cells"] if cell["master"] == LARGEST)
        gained.subtract(Counter(cell["tree"] for cell in variants[arguments.base]["cells"]
                                if cell["master"] == LARGEST))
        tree, gain = gained.most_common(1)[0]
        print()
        print("Levels of the tree that gained the most %s (%+d)" % (LARGEST, gain))
        leaves_of_tree(variants, [name for name in (arguments.base, arguments.bare, arguments.release) if name], tree)
        print()
        print("Islands near the trees (%d islands)" % len(boxes))
        island_figures(variants, list(variants), boxes)
        gate_figures(variants[arguments.release], arguments.release, boxes)
        for name in arguments.single:
            if name not in variants or not arguments.bare:
                raise ReadError("--single %s needs that variant and --bare" % name)
            single_island(variants, name, arguments.bare, island_boxes)
        print()
        print("Placement that the tree step starts from, %s against %s" % (arguments.release, arguments.base))
        placement_figures(arguments.place_base, arguments.place_release, arguments.flow_home, arguments.spare_prefix)
    except ReadError as error:
        print("clock tree growth: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
