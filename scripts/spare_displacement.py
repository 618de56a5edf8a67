"""Displacement by the legaliser around the spare cell islands, and its cost in placement-stage slack.

Compares two legalisations of the same global placement, one with the islands of spare cells and
one without them, as scripts/spare_legalise.tcl and scripts/spare_slacks.tcl write them. Every cell
is measured from its place after global placement (Manhattan distance of the lower left corners).
The legaliser places every cell a little differently once the islands are in, so a cell counts as
pushed by the islands when it lands farther from its global place with them than without by more
than a threshold; the cells that land nearer by as much show the spread of the legaliser alone. The slack of a cell
is the worst over its signal pins, setup at the corner of the setup files and hold at that of the
hold files. Exits 1 on a missing file, a line that it cannot read, or two files that do not
describe the same cells. With --compare it reports instead how many cells of one placed DEF stand
where another DEF has them.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import layout_db


class ReadError(Exception):
    pass


def lines_of(path):
    if not Path(path).is_file():
        raise ReadError("no file %s" % path)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        yield number, line.split("\t")


def read_positions(path):
    """{cell: (master, gx, gy, lx, ly)} and {island: box} of a positions file."""
    cells = {}
    islands = {}
    for number, words in lines_of(path):
        try:
            if words[0] == "cell" and len(words) == 8:
                cells[words[1]] = (words[2],) + tuple(float(word) for word in words[4:8])
                continue
            if words[0] == "spare" and len(words) == 6:
                island = re.match(r"(.*?i\d+_\d+)_", words[1])
                if island is None:
                    raise ValueError("spare cell name without an island")
                box = tuple(float(word) for word in words[2:6])
                old = islands.get(island.group(1), box)
                islands[island.group(1)] = (min(old[0], box[0]), min(old[1], box[1]),
                                            max(old[2], box[2]), max(old[3], box[3]))
                continue
        except ValueError as error:
            raise ReadError("%s line %d: %s" % (path, number, error))
        raise ReadError("%s line %d not read: %s" % (path, number, "\t".join(words)))
    if not cells:
        raise ReadError("%s: no cell" % path)
    return cells, islands


def read_slacks(path, corner):
    """{cell: (setup, hold)} and {check: (worst, total negative)} of a slack file at one corner."""
    cells = {}
    design = {}
    found_corner = None
    for number, words in lines_of(path):
        try:
            if words[0] == "cell" and len(words) == 4:
                cells[words[1]] = tuple(None if word == "none" else float(word) for word in words[2:4])
                continue
            if words[0] == "design" and len(words) == 4 and words[1] in ("max", "min"):
                design[words[1]] = (float(words[2]), float(words[3]))
                continue
            if words[0] == "corner" and len(words) == 2:
                found_corner = words[1]
                continue
        except ValueError as error:
            raise ReadError("%s line %d: %s" % (path, number, error))
        raise ReadError("%s line %d not read: %s" % (path, number, "\t".join(words)))
    if found_corner != corner:
        raise ReadError("%s: corner %s, %s expected" % (path, found_corner, corner))
    if not cells or set(design) != {"max", "min"}:
        raise ReadError("%s: no cell or no design slacks" % path)
    return cells, design


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unit_of(name):
    """Top-level unit of an instance name, array index kept; netlist-level cells by their kind."""
    match = re.match(r"(u_[A-Za-z0-9_]+(?:\\?\[\d+\\?\])?)[.]", name)
    if match:
        return match.group(1).replace("\\", "")
    match = re.match(r"([A-Za-z_]+?)_?\d*$", name)
    return "top: " + (match.group(1) if match else name)


def box_distance(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def nearest_island(x, y, islands):
    return min(islands, key=lambda name: box_distance(x, y, islands[name]))


def summary(values):
    if not values:
        return "none"
    return "%d cells, mean %.2f um, largest %.2f um" % (len(values), statistics.mean(values), max(values))


def displacement_table(name, cells):
    moves = [distance(cell[1:3], cell[3:5]) for cell in cells.values()]
    moved = [move for move in moves if move > 1e-6]
    print("%s: %d cells, %d moved by the legaliser, total %.1f um, mean %.3f um over all cells, "
          "%.3f um over the moved ones, largest %.2f um" % (
              name, len(moves), len(moved), sum(moves), statistics.mean(moves),
              statistics.mean(moved) if moved else 0.0, max(moves)))
    bounds = (1, 2, 5, 10, 15)
    print("  moved more than " + ", ".join("%d um: %d" % (bound, sum(move > bound for move in moves))
                                          for bound in bounds))


def slack_change(label, cells, first, second, index, unit):
    """Worst slack over the cells in each layout and the change of each cell's slack."""
    pairs = [(first[cell][index], second[cell][index]) for cell in cells
             if first[cell][index] is not None and second[cell][index] is not None]
    if not pairs:
        print("  %s: no timed cell" % label)
        return
    changes = [with_islands - without for with_islands, without in pairs]
    worse = [change for change in changes if change < -0.005]
    better = [change for change in changes if change > 0.005]
    print("  %s on %d timed cells: worst %.2f ps with the islands, %.2f ps without; "
          "%d cells worse (by up to %.2f ps, %.2f ps in sum), %d better (by up to %.2f ps), "
          "%d unchanged" % (
              label, len(pairs), min(pair[0] for pair in pairs), min(pair[1] for pair in pairs),
              len(worse), -min(worse) if worse else 0.0, sum(worse), len(better),
              max(better) if better else 0.0, len(pairs) - len(worse) - len(better)))
    negative = [pair for pair in pairs if pair[0] < 0 or pair[1] < 0]
    print("    of these, %d cells below 0 %s in either layout: %d worse with the islands, %d better" % (
        len(negative), unit, sum(1 for pair in negative if pair[0] < pair[1] - 0.005),
        sum(1 for pair in negative if pair[0] > pair[1] + 0.005)))


def compare(first_def, second_def, flow_home):
    """Cells of the first DEF in the same place and orientation in the second."""
    for path in (first_def, second_def):
        if not Path(path).is_file():
            raise ReadError("no file %s" % path)
    masters = layout_db.read_lef(layout_db.platform_lefs(flow_home))
    first = layout_db.read_def(first_def, masters)
    second = layout_db.read_def(second_def, masters)
    common = [name for name in first.components if name in second.components]
    if not common:
        raise ReadError("%s and %s share no cell" % (first_def, second_def))
    same = {name for name in common if (first.components[name].x, first.components[name].y,
                                        first.components[name].orient) == (second.components[name].x,
                                                                           second.components[name].y,
                                                                           second.components[name].orient)}
    moved = [abs(first.components[name].x - second.components[name].x)
             + abs(first.components[name].y - second.components[name].y) for name in common if name not in same]
    print("%d cells in both; %d in the same place and orientation, %d not (%s); %d only in the first, %d only in "
          "the second" % (len(common), len(same), len(moved), summary(moved), len(first.components) - len(common),
                          len(second.components) - len(common)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", nargs=2, metavar=("DEF", "REFERENCE_DEF"),
                        help="compare two placed DEFs instead")
    parser.add_argument("--flow-home", help="for --compare: the flow's folder, whose platform has the LEF views")
    parser.add_argument("--with-islands", help="positions file, islands in place")
    parser.add_argument("--without", help="positions file, islands removed")
    parser.add_argument("--setup-with", help="slack file of the setup corner, islands in place")
    parser.add_argument("--setup-without")
    parser.add_argument("--hold-with", help="slack file of the hold corner, islands in place")
    parser.add_argument("--hold-without")
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--threshold", type=float, default=1.0,
                        help="um by which a cell must be farther from its global place with the islands "
                        "to count as pushed")
    parser.add_argument("--top", type=int, default=10, help="lines of the tables by island and by unit")
    arguments = parser.parse_args()
    if arguments.compare:
        if not arguments.flow_home:
            parser.error("--compare needs --flow-home")
        try:
            compare(arguments.compare[0], arguments.compare[1], arguments.flow_home)
        except ReadError as error:
            print("spare displacement: %s" % error)
            return 1
        return 0
    files = ("with_islands", "without", "setup_with", "setup_without", "hold_with", "hold_without")
    missing = [name for name in files if getattr(arguments, name) is None]
    if missing:
        parser.error("missing --%s" % ", --".join(name.replace("_", "-") for name in missing))
    try:
        with_cells, islands = read_positions(arguments.with_islands)
        without_cells, no_islands = read_positions(arguments.without)
        setup_with, design_setup_with = read_slacks(arguments.setup_with, arguments.setup_corner)
        setup_without, design_setup_without = read_slacks(arguments.setup_without, arguments.setup_corner)
        hold_with, design_hold_with = read_slacks(arguments.hold_with, arguments.hold_corner)
        hold_without, design_hold_without = read_slacks(arguments.hold_without, arguments.hold_corner)
    except ReadError as error:
        print("spare displacement: %s" % error)
        return 1
    if not islands:
        print("spare displacement: %s holds no spare cell" % arguments.with_islands)
        return 1
    if no_islands:
        print("spare displacement: %s still holds spare cells" % arguments.without)
        return 1
    if set(with_cells) != set(without_cells):
        print("spare displacement: the two layouts differ in their cells (%d against %d)" % (
            len(with_cells), len(without_cells)))
        return 1
    for name in with_cells:
        if with_cells[name][:3] != without_cells[name][:3]:
            print("spare displacement: %s has another master or global place in the two files" % name)
            return 1
    for slacks in (setup_with, setup_without, hold_with, hold_without):
        if set(slacks) != set(with_cells):
            print("spare displacement: a slack file does not cover the cells of the positions files")
            return 1

    print("Displacement from global placement (Manhattan, lower left corners)")
    displacement_table("with the islands", with_cells)
    displacement_table("without the islands", without_cells)

    threshold = arguments.threshold
    extra = {name: distance(with_cells[name][1:3], with_cells[name][3:5])
             - distance(without_cells[name][1:3], without_cells[name][3:5]) for name in with_cells}
    elsewhere = sum(1 for name in with_cells if with_cells[name][3:5] != without_cells[name][3:5])
    pushed = sorted(name for name, value in extra.items() if value > threshold)
    pulled = sorted(name for name, value in extra.items() if value < -threshold)
    print()
    print("Legal places with the islands against without")
    apart = [distance(with_cells[name][3:5], without_cells[name][3:5]) for name in with_cells
             if with_cells[name][3:5] != without_cells[name][3:5]]
    print("  cells in another legal place: %d of %d; distance between the two places: %s" % (
        elsewhere, len(with_cells), summary(apart)))
    print("  cells farther from their global place with the islands by more than %.1f um (pushed): %d, "
          "%.1f um farther in sum; nearer by more than %.1f um: %d, %.1f um nearer in sum" % (
              threshold, len(pushed), sum(extra[name] for name in pushed), threshold, len(pulled),
              -sum(extra[name] for name in pulled)))
    print("  pushed cells, displacement with the islands: %s; without: %s" % (
        summary([distance(with_cells[name][1:3], with_cells[name][3:5]) for name in pushed]),
        summary([distance(without_cells[name][1:3], without_cells[name][3:5]) for name in pushed])))

    def near(names):
        gaps = [box_distance(with_cells[name][1], with_cells[name][2],
                             islands[nearest_island(with_cells[name][1], with_cells[name][2], islands)])
                for name in names]
        return ", ".join("within %d um: %d" % (bound, sum(gap <= bound for gap in gaps)) for bound in (0, 1, 2, 5, 11))

    print("  global place of the pushed cells from the nearest island box: " + near(pushed))
    print("  the same for the cells nearer by more than %.1f um: %s" % (threshold, near(pulled)))

    # cells that global placement left on an island's box
    covered = []
    for name, cell in with_cells.items():
        x, y = cell[1], cell[2]
        for box in islands.values():
            if box[0] - 1e-6 <= x < box[2] and box[1] - 1e-6 <= y < box[3]:
                covered.append(name)
                break
    print("  cells whose global place (lower left corner) lay on an island box: %d; displacement "
          "with the islands: %s; without: %s" % (
              len(covered),
              summary([distance(with_cells[name][1:3], with_cells[name][3:5]) for name in covered]),
              summary([distance(without_cells[name][1:3], without_cells[name][3:5]) for name in covered])))

    by_island = defaultdict(list)
    by_unit = defaultdict(list)
    for name in pushed:
        cell = with_cells[name]
        by_island[nearest_island(cell[1], cell[2], islands)].append(name)
        by_unit[unit_of(name)].append(name)
    print()
    print("Islands nearest to the global place of the most pushed cells (%d islands)" % len(islands))
    print("  %-16s %-18s %6s %12s %12s" % ("island", "box centre um", "cells", "largest um", "extra um"))
    for island, names in sorted(by_island.items(), key=lambda item: (-len(item[1]), item[0]))[:arguments.top]:
        box = islands[island]
        print("  %-16s %7.1f %8.1f  %6d %12.2f %12.1f" % (
            island, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, len(names),
            max(distance(with_cells[name][1:3], with_cells[name][3:5]) for name in names),
            sum(extra[name] for name in names)))
    counts = sorted(len(names) for names in by_island.values())
    print("  islands with pushed cells: %d; pushed cells per island: median %s, most %d" % (
        len(by_island), statistics.median(counts) if counts else 0, counts[-1] if counts else 0))
    print()
    print("Units of the pushed cells")
    print("  %-28s %6s %12s %12s" % ("unit", "cells", "largest um", "extra um"))
    for unit, names in sorted(by_unit.items(), key=lambda item: (-len(item[1]), item[0]))[:arguments.top]:
        print("  %-28s %6d %12.2f %12.1f" % (
            unit, len(names), max(distance(with_cells[name][1:3], with_cells[name][3:5]) for name in names),
            sum(extra[name] for name in names)))
    print()
    print("Placement-stage slack, setup at %s and hold at %s" % (arguments.setup_corner, arguments.hold_corner))
    print("  design setup: worst %.2f ps, total negative %.2f ps with the islands; %.2f ps and %.2f ps without" % (
        design_setup_with["max"] + design_setup_without["max"]))
    print("  design hold: worst %.2f ps, total negative %.2f ps with the islands; %.2f ps and %.2f ps without" % (
        design_hold_with["min"] + design_hold_without["min"]))
    print("  pushed cells (paths through them):")
    slack_change("setup", pushed, setup_with, setup_without, 0, "ps of setup")
    slack_change("hold", pushed, hold_with, hold_without, 1, "ps of hold")
    print("  cells nearer by more than %.1f um:" % threshold)
    slack_change("setup", pulled, setup_with, setup_without, 0, "ps of setup")
    slack_change("hold", pulled, hold_with, hold_without, 1, "ps of hold")
    print("  every cell:")
    slack_change("setup", list(with_cells), setup_with, setup_without, 0, "ps of setup")
    slack_change("hold", list(with_cells), hold_with, hold_without, 1, "ps of hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
