#!/usr/bin/env python3
"""Compare the clock-to-output arcs of a block's Liberty view with flat timing of the routed block.

For each named output the latest and earliest arrival from the clock port, timed on the routed
layout with its SPEF at one corner, must equal the late and early arcs of the view at the same
clock slew (none) and output load. The view's arcs carry no on-chip variation, so the timing of
the top applies its derates to them as to any cell, and so does this comparison, with the global
derates of the constraints.

The view is looked up at the load of the constraints, which is all that a timer that leaves the
driver's pin capacitance out sees, and at that load plus the output's capacitance in the view,
which other timers add. A view that is faster than flat timing (a late arc earlier or an early arc
later) may differ by the tolerance, and one that is slower by the pessimism limit.
"""

import argparse
import re
import sys
from pathlib import Path

from layout_session import SessionError, add_session_arguments, timing_session, work_folder

HERE = Path(__file__).resolve().parent
ARRIVAL = re.compile(r"^arrival (\S+) (max|min) (\w+) (-?[\d.]+)$")
LOAD = re.compile(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", re.M)
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", re.M)


class CheckError(Exception):
    pass


def groups(text, start):
    """The body of the braced group that opens at or after start, and the index after it."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    raise CheckError("unbalanced braces in the Liberty view")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Liberty:
    def __init__(self, path):
        text = Path(path).read_text()
        self.text = text
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
            body, _ = groups(text, match.end())
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
            indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
            self.templates[match.group(1)] = (variables, indices)

    def pin(self, name):
        match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), self.text)
        if not match:
            raise CheckError("the Liberty view has no pin %s" % name)
        body, _ = groups(self.text, match.end())
        return body

    def lookup(self, table_name, table, slew, load):
        variables, template_indices = self.templates[table_name]
        indices = dict(template_indices)
        indices.update({name: numbers(values) for name, values in
                        re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", table)})
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
        axes = {}
        for key, variable in variables.items():
            axes[variable] = indices["index_" + key[-1]]
        slews = axes.get("input_net_transition")
        loads = axes.get("total_output_net_capacitance")
        if not slews or not loads or len(values) != len(slews) * len(loads):
            raise CheckError("table %s is not a slew-by-load table" % table_name)
        if variables["variable_1"] != "input_net_transition":
            raise CheckError("table %s has load as its first variable" % table_name)
        if not loads[0] <= load <= loads[-1]:
            raise CheckError("table %s does not reach %.3f fF" % (table_name, load))
        grid = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        return bilinear(slews, loads, grid, slew, load)

    def capacitance(self, pin_name):
        match = re.search(r"(?<!\w)capacitance\s*:\s*(-?[\d.]+)\s*;", self.pin(pin_name))
        if not match:
            raise CheckError("%s has no capacitance in the Liberty view" % pin_name)
        return float(match.group(1))

    def arcs(self, pin_name, clock):
        """Late and early clock-to-output delay of a pin as {side: (table lists)}."""
        body = self.pin(pin_name)
        found = {}
        position = 0
        while True:
            match = re.search(r"\btiming\s*\(\s*\)", body[position:])
            if not match:
                break
            timing, position = groups(body, position + match.end())
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not related or related.group(1) != clock or not kind or kind.group(1) != "rising_edge":
                continue
            # the writer puts the early times in the group with an sdf_cond
            side = "min" if "sdf_cond" in timing else "max"
            if side in found:
                raise CheckError("%s has two %s arcs from %s" % (pin_name, side, clock))
            tables = []
            for table in ("cell_rise", "cell_fall"):
                table_match = re.search(r"\b%s\s*\(\s*(\w+)\s*\)" % table, timing)
                if not table_match:
                    raise CheckError("%s: arc from %s has no %s" % (pin_name, clock, table))
                content, _ = groups(timing, table_match.end())
                tables.append((table_match.group(1), content))
            found[side] = tables
        if set(found) != {"max", "min"}:
            raise CheckError("%s: no late and early arcs from %s" % (pin_name, clock))
        return found


def bilinear(xs, ys, grid, x, y):
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(xs, x)
    j = bracket(ys, y)
    tx = (x - xs[i]) / (xs[i + 1] - xs[i])
    ty = (y - ys[j]) / (ys[j + 1] - ys[j])
    low = grid[i][j] + (grid[i][j + 1] - grid[i][j]) * ty
    high = grid[i + 1][j] + (grid[i + 1][j + 1] - grid[i + 1][j]) * ty
    return low + (high - low) * tx


def model_sdc(sdc, work):
    """The constraints without their driving cells, as the timing views are written."""
    text = Path(sdc).read_text()
    match = LOAD.search(text)
    if not match:
        raise CheckError("%s sets no load on all outputs" % sdc)
    derates = {side: float(value) for side, value in DERATE.findall(text)}
    if set(derates) != {"early", "late"}:
        raise CheckError("%s sets no global early and late derate" % sdc)
    kept = [line for line in text.splitlines() if not line.strip().startswith("set_driving_cell")]
    path = work / "model.sdc"
    path.write_text("\n".join(kept) + "\n")
    return path, float(match.group(1)), derates


def flat_arrivals(arguments, sdc, work):
    out = work / "arrivals.txt"
    lines = timing_session(arguments, HERE / "liberty_check.tcl", arguments.corner, sdc, out, work / "arrivals.log",
                           CHECK_PORTS=" ".join(arguments.port))
    arrivals = {}
    for line in lines:
        match = ARRIVAL.match(line)
        if match:
            arrivals[match.group(1), match.group(2)] = (match.group(3), float(match.group(4)))
        elif line != "done":
            raise CheckError("line not understood in %s: %r" % (out, line))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="timing view of the block at the corner")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--port", action="append", required=True, help="output port, repeated")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ps where the view is faster than flat timing")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="largest difference in ps where the view is slower than flat timing")
    add_session_arguments(parser)
    arguments = parser.parse_args()

    try:
        work = work_folder(arguments, arguments.liberty, arguments.sdc)
        liberty = Liberty(arguments.liberty)
        sdc, load, derates = model_sdc(arguments.sdc, work)
        arrivals = flat_arrivals(arguments, sdc, work)
        rows = []
        for port in arguments.port:
            clock = arrivals[port, "max"][0]
            arcs = liberty.arcs(port, clock)
            pin = liberty.capacitance(port)
            for side, pick, derate, sign in (("max", max, derates["late"], 1), ("min", min, derates["early"], -1)):
                flat = arrivals[port, side][1]
                differences = [derate * pick(liberty.lookup(name, table, 0.0, chip) for name, table in arcs[side]) - flat
                               for chip in (load, load + pin)]
                rows.append((port, clock, side, flat, flat + differences[0], differences[0], pin, differences[1],
                             [sign * difference for difference in differences]))
    except (CheckError, SessionError, OSError, KeyError) as error:
        print("liberty_check: %s" % error, file=sys.stderr)
        return 1

    print("view %s against the routed layout at %s, load %.2f fF, view derated by %.2f late and %.2f early"
          % (arguments.liberty, arguments.corner, load, derates["late"], derates["early"]))
    print("the last two columns: the output's capacitance in the view, and the difference with it added to the load")
    print("%-22s %-6s %-5s %10s %10s %10s %8s %10s"
          % ("port", "clock", "side", "flat ps", "view ps", "difference", "pin fF", "with pin"))
    faster = 0.0
    slower = 0.0
    for port, clock, side, flat, view, difference, pin, with_pin, lateness in rows:
        print("%-22s %-6s %-5s %10.2f %10.2f %+10.2f %8.3f %+10.2f"
              % (port, clock, side, flat, view, difference, pin, with_pin))
        faster = max([faster] + [-value for value in lateness])
        slower = max([slower] + lateness)
    faults = []
    if faster > arguments.tolerance:
        faults.append("the view is faster than flat timing by up to %.2f ps, over %.2f ps" % (faster, arguments.tolerance))
    if slower > arguments.pessimism:
        faults.append("the view is slower than flat timing by up to %.2f ps, over %.2f ps" % (slower, arguments.pessimism))
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("LIBERTY CHECK PASS: faster by at most %.2f ps (limit %.2f ps), slower by at most %.2f ps (limit %.2f ps)"
          % (faster, arguments.tolerance, slower, arguments.pessimism))
    return 0


if __name__ == "__main__":
    sys.exit(main())
