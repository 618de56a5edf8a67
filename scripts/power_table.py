#!/usr/bin/env python3
"""Power of a sign-off run by class and by unit, from the instance table of its power check.

The sign-off's power check (workload run, TT corner) leaves in its output folder the power of
each instance (power/instances.tsv), the pin activity it used (activity/activity.tcl), the
Liberty files it read (power/power.tcl), the instances it grouped as clock network and as
sequential (power/clocks.log) and its figures (report.json). This script sorts the table's
instances into classes and units and compares the sums with the figures.

Classes, in the order an instance is tested against them:

* SRAM macros: the cell has an estimate in the limits file's [power] macro_mw.
* spare cells: top-level name spare_<...>, the islands of spare cells. Their power is leakage
  alone. The sums against the sign-off's figures count them with the combinational logic, which
  puts the spare flip-flops' leakage (about 0.2 uW in all) on the wrong side of the
  sequential and combinational figures.
* clock tree: the instance is in the sign-off's clock group (an output pin that carries a clock:
  the buffers and inverters of the clock nets and the clock gates); its cell must be a buffer,
  an inverter or a clock gate.
* flip-flops and latches: the instance is in the sign-off's sequential group. Their internal
  power is split into the part that the clock pin draws and the rest (see clock_pin_power).
* fill and tap cells: FILLER, TAPCELL and DECAP cells.
* hold buffers: top-level name hold<N>, as scripts/hold_buffers.py finds them.
* port buffers: top-level name input<N> or output<N>, the names of the flow's port buffering.
* repair buffers: top-level name rebuffer<N>, load_slew<N>, split<N>, wire<N>, max_cap<N> or
  max_length<N>, the names of the flow's design and timing repair.
* scan chain buffers: top-level name scan_in_buffer_<N> or scan_out_buffer_<N>, the names of the
  scan stitching step.
* combinational logic: any other cell inside a unit, and the synthesis (_<N>_) and remapped
  (remap<N>) cells at the top level.

An instance that fits none of these fails the run. A buffer class takes only buffers and
inverters.
"""

import argparse
import bisect
import hashlib
import json
import re
import statistics
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

from cell_models import ModelError, attribute, cell_groups, closing_brace, pin_groups, read_text
from hold_buffers import table

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE = 0.005
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_END = "foreach {objects setter}"
GROUP = re.compile(r"^GROUP (clock|sequential) (\S+)$")
CLOCK_LINE = re.compile(r"^CLOCK \S+ \S+ \d+$")
LIBRARIES = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)
REPEATER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOP_NAMES = [
    ("hold buffers", re.compile(r"hold\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d+")),
    ("scan chain buffers", re.compile(r"scan_(in|out)_buffer_\d+")),
    ("combinational logic", re.compile(r"_\d+_|remap\d+")),
]
BUFFER_CLASSES = {"hold buffers", "port buffers", "repair buffers", "scan chain buffers"}
CLASSES = ["clock tree", "flip-flop clock pins", "flip-flops, other", "combinational logic", "hold buffers",
           "port buffers", "repair buffers", "scan chain buffers", "spare cells", "fill and tap cells",
           "SRAM macros"]
SPARE = re.compile(r"spare_\w+")
ENABLE = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
TOP_UNIT = "(top level)"


class TableError(Exception):
    pass


# ---------------------------------------------------------------- inputs of the sign-off folder

def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise TableError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError("%s lacks the figures %s" % (path, ", ".join(missing)))
    return report, {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    """Rows of the instance table: name, cell, internal, switching, leakage, total in watts."""
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise TableError("%s has no column %s" % (path, ", ".join(missing)))
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError("%s line %d: %d fields where the header has %d" % (path, number, len(fields),
                                                                                  len(header)))
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise TableError("%s line %d: a power that is not a number: %r" % (path, number, line.strip()))
            if not name or not cell:
                raise TableError("%s line %d: no instance or cell name" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise TableError("%s line %d: total_w is not the sum of the parts" % (path, number))
            if name in seen:
                raise TableError("%s line %d: instance %s a second time" % (path, number, name))
            seen.add(name)
            rows.append((name, cell, *values))
    if not rows:
        raise TableError("%s has no instance" % path)
    return rows


def unescape(name):
    """A name as Tcl reads it between double quotes: a backslash keeps the next character."""
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """Toggles per second and duty of each instance pin, by instance, from the activity file."""
    pins = defaultdict(dict)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith(ACTIVITY_END):
                ended = True
                break
            match = ACTIVITY.match(line)
            if not match:
                raise TableError("%s line %d: cannot read %r" % (path, number, line[:80]))
            name = unescape(match.group(1))
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise TableError("%s line %d: an activity that is not a number" % (path, number))
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                pins[instance][pin] = (toggles, duty)
    if not ended:
        raise TableError("%s ends before the loop that applies the activity: the file is incomplete" % path)
    return pins


def read_groups(path):
    """Clock-network and sequential instances of the power check's clock listing."""
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = GROUP.match(line)
        if match:
            groups[match.group(1)].add(match.group(2))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not CLOCK_LINE.match(line):
            raise TableError("%s line %d: cannot read %r" % (path, number, line[:80]))
    if not finished or not groups["clock"] or not groups["sequential"]:
        raise TableError("%s is incomplete (no end line, or no clock or sequential group)" % path)
    return groups


def read_libraries(path):
    match = LIBRARIES.search(Path(path).read_text())
    if not match:
        raise TableError("%s does not list the Liberty files" % path)
    return re.findall(r'"([^"]+)"', match.group(1))


def read_estimates(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise TableError("%s: %s" % (path, error))
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise TableError("%s has no [power] macro_mw" % path)
    return {cell: float(value) for cell, value in estimates.items()}


def layout_checksum(final_dir, report):
    """SHA-256 of the layout's DEF, which must be the DEF that the sign-off run read."""
    path = Path(final_dir) / "gonbad_adr.def"
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith("gonbad_adr.def")]
    if len(recorded) != 1:
        raise TableError("report.json lists %d DEF inputs, where one is expected" % len(recorded))
    if recorded[0] != digest.hexdigest():
        raise TableError("%s is not the layout of the sign-off run (SHA-256 %s, the run read %s)"
                         % (path, digest.hexdigest()[:12], recorded[0][:12]))
    return digest.hexdigest()


# ---------------------------------------------------------------- Liberty: clock-pin energy

def when_duty(expression, duties):
    """Probability that a Liberty boolean expression holds, its pins taken as independent.

    This is how the timer weights a state-dependent internal power group by its 'when'.
    """
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise TableError("unbalanced parenthesis in %r" % expression)
        elif token in ("0", "1"):
            value = float(token)
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in duties:
                raise TableError("pin %s of %r has no activity" % (token, expression))
            value = duties[token]
        else:
            raise TableError("cannot read %r in %r" % (token, expression))
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def differ():
        value = primary()
        while peek() == "^":
            take()
            other = primary()
            value = value * (1.0 - other) + other * (1.0 - value)
        return value

    def both():
        # Liberty binds XOR tighter than AND, and a space between two terms is an AND.
        value = differ()
        while peek() in ("*", "&") or (peek() is not None and re.match(r"[A-Za-z_01!(]", peek())):
            if peek() in ("*", "&"):
                take()
            value *= differ()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = value + other - value * other
        return value

    result = either()
    if position != len(tokens):
        raise TableError("cannot read %r" % expression)
    return result


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def subgroups(body, name):
    """(argument, body) of each group of one kind in a Liberty group body."""
    found = []
    for match in re.finditer(r"^\s*%s\s*\(([^)]*)\)\s*\{" % name, body, re.M):
        found.append((match.group(1).strip().strip('"'), body[match.end():closing_brace(body, match.end()) - 1]))
    return found


def unit_scale(header, name, units):
    match = re.search(r"^\s*%s\s*:\s*\"?([\d.]+)\s*([a-zA-Z]+)\"?\s*;" % name, header, re.M)
    if not match or match.group(2).lower() not in units:
        raise TableError("Liberty header has no %s that can be read" % name)
    return float(match.group(1)) * units[match.group(2).lower()]


class CellPower:
    """Clock pin, outputs and clock-pin internal power groups of one sequential cell."""

    def __init__(self, name, body, header):
        self.name = name
        self.latch = bool(re.search(r"^\s*latch\s*\(", body, re.M))
        clocks = []
        self.outputs = []
        for pin, text in pin_groups(body):
            if attribute(text, "clock") == "true":
                clocks.append((pin, text))
            if attribute(text, "direction") == "output":
                self.outputs.append(pin)
        if len(clocks) != 1 or not self.outputs:
            raise TableError("%s has %d clock pins and %d outputs in Liberty" % (name, len(clocks), len(self.outputs)))
        self.clock, text = clocks[0]
        time = unit_scale(header, "time_unit", {"ps": 1e-12, "ns": 1e-9})
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
        volts = unit_scale(header, "voltage_unit", {"v": 1.0, "mv": 1e-3})
        farads = {"ff": 1e-15, "pf": 1e-12}
        if not capacitance or capacitance.group(2).lower() not in farads:
            raise TableError("Liberty header of %s has no capacitive_load_unit that can be read" % name)
        # The timer takes internal power tables in units of capacitance times voltage squared.
        self.joules = float(capacitance.group(1)) * farads[capacitance.group(2).lower()] * volts * volts
        self.time = time
        templates = {}
        for template, body_text in subgroups(header, "power_lut_template"):
            templates[template] = (attribute(body_text, "variable_1"), attribute(body_text, "variable_2"),
                                   numbers(re.search(r"index_1\s*\(([^)]*)\)", body_text).group(1))
                                   if "index_1" in body_text else [])
        self.groups = []
        for _, group in subgroups(text, "internal_power"):
            when = attribute(group, "when")
            tables = []
            for kind in ("rise_power", "fall_power"):
                found = subgroups(group, kind)
                if len(found) != 1:
                    raise TableError("%s pin %s: %d %s tables in one internal_power group" % (name, self.clock,
                                                                                         len(found), kind))
                template, table_text = found[0]
                values = re.search(r"values\s*\((.*?)\)\s*;", table_text, re.S)
                if not values:
                    raise TableError("%s pin %s: a %s table without values" % (name, self.clock, kind))
                values = numbers(values.group(1).replace("\\", " "))
                if template == "scalar":
                    index = []
                else:
                    if template not in templates:
                        raise TableError("%s: no power_lut_template %s" % (name, template))
                    variable, second, index = templates[template]
                    own = re.search(r"index_1\s*\(([^)]*)\)", table_text)
                    index = numbers(own.group(1)) if own else index
                    if variable != "input_transition_time" or second:
                        raise TableError("%s pin %s: table %s is not indexed by input transition alone"
                                         % (name, self.clock, template))
                if len(values) != max(len(index), 1):
                    raise TableError("%s pin %s: %d values for %d index points" % (name, self.clock, len(values),
                                                                                   len(index)))
                tables.append((index, values))
            self.groups.append((when, tables))
        if not self.groups:
            raise TableError("%s has no internal power on its clock pin %s" % (name, self.clock))

    def energy(self, duties, slew):
        """Energy of one clock-pin transition in joules: rise and fall averaged, each state group
        weighted by the probability of its 'when', the groups of both supply pins added."""
        total = 0.0
        for when, tables in self.groups:
            weight = when_duty(when, duties) if when else 1.0
            average = sum(lookup(index, values, slew / self.time) for index, values in tables) / len(tables)
            total += weight * average
        return total * self.joules


def lookup(index, values, point):
    """Linear interpolation in a one-dimensional table, extrapolated from the end segments."""
    if not index:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (point - low) / (high - low)


def read_cells(libraries, wanted):
    """CellPower of each wanted cell from the first Liberty file that defines it."""
    cells = {}
    for path in libraries:
        left = wanted - set(cells)
        if not left:
            break
        try:
            text = read_text(path)
        except OSError as error:
            raise TableError("cannot read the Liberty file %s: %s" % (path, error))
        start = re.search(r"^\s*cell\s*\(", text, re.M)
        header = text[:start.start()] if start else text
        try:
            for name, body in cell_groups(text, left).items():
                cells[name] = CellPower(name, body, header)
        except ModelError as error:
            raise TableError("%s: %s" % (path, error))
    missing = wanted - set(cells)
    if missing:
        raise TableError("no Liberty cell for %s" % ", ".join(sorted(missing)))
    return cells


# ---------------------------------------------------------------- classes and units

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP_UNIT


def unit_group(unit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", unit)
    return (match.group(1), int(match.group(2))) if match else (unit, None)


def class_of(name, cell, groups, estimates):
    if cell in estimates:
        return "SRAM macros"
    if SPARE.fullmatch(name):
        return "spare cells"
    if name in groups["clock"]:
        if not CLOCK_CELL.match(cell):
            raise TableError("instance %s (%s) is on a clock net but is no buffer, inverter or clock gate" % (name,
                                                                                                            cell))
        return "clock tree"
    if name in groups["sequential"]:
        return "flip-flops"
    if PHYSICAL_CELL.match(cell):
        return "fill and tap cells"
    if cell.startswith("fakeram"):
        raise TableError("macro %s (%s) has no estimate in [power] macro_mw" % (name, cell))
    if "." in name:
        return "combinational logic"
    for label, pattern in TOP_NAMES:
        if pattern.fullmatch(name):
            if label in BUFFER_CLASSES and not REPEATER_CELL.match(cell):
                raise TableError("instance %s is named as one of the %s but is a %s" % (name, label, cell))
            return label
    raise TableError("cannot class the top-level instance %s (%s)" % (name, cell))


class Sums:
    def __init__(self):
        self.cells = 0
        self.parts = [0.0, 0.0, 0.0]

    def add(self, internal, switching, leakage, count=1):
        self.cells += count
        self.parts[0] += internal
        self.parts[1] += switching
        self.parts[2] += leakage

    @property
    def total(self):
        return sum(self.parts)


def measure(arguments):
    folder = Path(arguments.signoff)
    report, figures = read_figures(folder / "report.json")
    checksum = layout_checksum(arguments.final_dir, report)
    estimates = read_estimates(arguments.limits)
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    names = {row[0] for row in rows}
    absent = (groups["clock"] | groups["sequential"]) - names
    if absent:
        raise TableError("%d instances of power/clocks.log are not in the table, first %s" % (len(absent),
                                                                                          sorted(absent)[0]))
    flop_cells = {row[1] for row in rows if row[0] in groups["sequential"] and row[1] not in estimates}
    cells = read_cells(read_libraries(folder / "power" / "power.tcl"), flop_cells)

    classes = defaultdict(Sums)
    units = defaultdict(lambda: defaultdict(Sums))
    members = defaultdict(set)
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    flops = []
    for name, cell, internal, switching, leakage, total in rows:
        label = class_of(name, cell, groups, estimates)
        unit = unit_of(name)
        base, number = unit_group(unit)
        members[base].add(number)
        if label != "flip-flops":
            classes[label].add(internal, switching, leakage)
            units[base][label].add(internal, switching, leakage)
            continue
        pins = activity.get(name)
        power = cells[cell]
        if not pins or power.clock not in pins:
            raise TableError("flip-flop %s has no activity on its clock pin %s" % (name, power.clock))
        duties = {pin: value[1] for pin, value in pins.items()}
        clock_toggles = pins[power.clock][0]
        clock_pin = power.energy(duties, arguments.clock_slew * 1e-12) * clock_toggles
        outputs = [pins[pin][0] for pin in power.outputs if pin in pins]
        if not outputs:
            raise TableError("flip-flop %s has no activity on its outputs %s" % (name, ", ".join(power.outputs)))
        quiet = clock_toggles > 0 and all(value[0] == 0 for pin, value in pins.items() if pin != power.clock)
        flops.append((name, cell, internal, clock_pin, quiet, clock_toggles, max(outputs)))
        classes["flip-flop clock pins"].add(clock_pin, 0.0, 0.0)
        classes["flip-flops, other"].add(internal - clock_pin, switching, leakage)
        units[base]["flip-flop clock pins"].add(clock_pin, 0.0, 0.0)
        units[base]["flip-flops, other"].add(internal - clock_pin, switching, leakage)
        kind = "latch" if power.latch else ("enable" if ENABLE.search(name.rsplit(".", 1)[-1]) else "no enable")
        cycles = clock_toggles / 2.0
        changing = min(max(outputs) / cycles, 1.0) if cycles else 0.0
        group = registers[(base, kind)]
        group[0] += 1
        group[1] += cycles
        group[2] += max(outputs)
        group[3] += clock_pin
        group[4] += clock_pin * (1.0 - changing)
        group[5] += internal + switching + leakage
    table_total = sum(row[5] for row in rows)
    return dict(figures=figures, checksum=checksum, estimates=estimates, rows=rows, classes=classes, units=units,
                members=members, registers=registers, flops=flops, table_total=table_total, cells=cells,
                activity=activity)


# ---------------------------------------------------------------- checks of the sums

def method_check(result, slew):
    """The clock-pin part against the table where only the clock toggles, and within each flop."""
    flops = result["flops"]
    quiet = [internal / clock_pin for name, cell, internal, clock_pin, still, toggles, changes in flops
             if still and clock_pin > 0]
    if not quiet:
        raise TableError("no flip-flop has only its clock toggling, so the clock-pin method cannot be compared")
    worst = max(abs(ratio - 1.0) for ratio in quiet)
    if worst > 0.05:
        raise TableError("on the %d flip-flops with only the clock toggling, the clock-pin estimate at %.0f ps is "
                         "off the table's internal power by up to %.1f %%" % (len(quiet), slew, 100 * worst))
    clock_part = sum(flop[3] for flop in flops)
    excess = sum(max(flop[3] - flop[2], 0.0) for flop in flops)
    over = sum(1 for flop in flops if flop[3] > flop[2] * (1 + TOLERANCE))
    if excess > TOLERANCE * clock_part:
        raise TableError("the clock-pin estimate exceeds the internal power of its flip-flop by %.4f mW in sum "
                         "(%d flip-flops), more than 0.5 %% of the clock-pin part" % (excess * 1e3, over))
    sensitivity = []
    for other in (10.0, 40.0):
        part = sum(result["cells"][cell].energy({pin: value[1] for pin, value in result["activity"][name].items()},
                                                other * 1e-12) * toggles
                   for name, cell, internal, clock_pin, still, toggles, changes in flops)
        sensitivity.append((other, part))
    return dict(quiet=len(quiet), low=min(quiet), high=max(quiet), median=statistics.median(quiet),
                excess=excess, over=over, sensitivity=sensitivity)


def compare(label, measured, figure):
    off = abs(measured - figure) / abs(figure) if figure else abs(measured)
    return [label, "%.3f" % measured, "%.3f" % figure, "%+.3f %%" % (100 * (measured - figure) / figure)
            if figure else "n/a", "pass" if off <= TOLERANCE else "FAIL"]


def totals(result):
    figures = result["figures"]
    classes = result["classes"]
    rows = result["rows"]
    estimate = sum(result["estimates"][row[1]] for row in rows if row[1] in result["estimates"])
    cells = sum(classes[label].total for label in CLASSES if label != "SRAM macros") * 1e3
    macros = classes["SRAM macros"].total * 1e3
    table_total = result["table_total"] * 1e3
    flops = (classes["flip-flop clock pins"].total + classes["flip-flops, other"].total) * 1e3
    logic = sum(classes[label].total for label in ("combinational logic", "hold buffers", "port buffers",
                                                   "repair buffers", "scan chain buffers", "spare cells",
                                                   "fill and tap cells")) * 1e3
    parts = [sum(classes[label].parts[index] for label in CLASSES) * 1e3 for index in range(3)]
    checks = [
        compare("classes, summed, against the table's total", cells + macros, table_total),
        compare("table and SRAM estimates against power_mw", table_total + estimate, figures["power_mw"]),
        compare("SRAM macros and estimates against macro_power_mw", macros + estimate, figures["macro_power_mw"]),
        compare("standard cells against power_mw - macro_power_mw", cells,
                figures["power_mw"] - figures["macro_power_mw"]),
        compare("clock tree against clock_power_mw", classes["clock tree"].total * 1e3, figures["clock_power_mw"]),
        compare("flip-flops and latches against sequential_power_mw", flops, figures["sequential_power_mw"]),
        compare("combinational, buffers and fill against combinational_power_mw", logic,
                figures["combinational_power_mw"]),
        compare("internal power against internal_power_mw", parts[0], figures["internal_power_mw"]),
        compare("switching power against switching_power_mw", parts[1], figures["switching_power_mw"]),
        compare("leakage power against leakage_power_mw", parts[2], figures["leakage_power_mw"]),
    ]
    return checks, estimate, cells


# ---------------------------------------------------------------- tables

def unit_label(base, members):
    numbers = sorted(number for number in members if number is not None)
    if not numbers:
        return base
    return "%s[%d..%d] (%d)" % (base, numbers[0], numbers[-1], len(numbers)) if len(numbers) > 1 else \
        "%s[%d]" % (base, numbers[0])


def class_rows(result, power):
    rows = []
    for label in CLASSES:
        found = result["classes"][label]
        rows.append([label, "{:,}".format(found.cells) if label != "flip-flop clock pins" else "",
                     "%.3f" % (found.parts[0] * 1e3), "%.3f" % (found.parts[1] * 1e3), "%.3f" % (found.parts[2] * 1e3),
                     "%.3f" % (found.total * 1e3), "%.1f %%" % (100 * found.total * 1e3 / power)])
    return rows


UNIT_COLUMNS = ["clock tree", ("flip-flop clock pins",), ("flip-flops, other",), "combinational logic",
                ("hold buffers",), ("port buffers", "repair buffers", "scan chain buffers"), ("SRAM macros",)]
UNIT_HEADINGS = ["Unit", "Cells", "Clock tree", "Flop clock pins", "Flops, other", "Combinational",
                 "Hold buffers", "Port, repair, scan buffers", "SRAM", "Total"]


def unit_rows(result):
    rows = []
    for base, found in result["units"].items():
        cells = sum(found[label].cells for label in CLASSES if label not in ("fill and tap cells",
                                                                            "flip-flop clock pins"))
        values = []
        for column in UNIT_COLUMNS:
            labels = (column,) if isinstance(column, str) else column
            values.append(sum(found[label].total for label in labels) * 1e3)
        total = sum(found[label].total for label in CLASSES) * 1e3
        rows.append((total, [unit_label(base, result["members"][base]), "{:,}".format(cells)]
                     + ["%.3f" % value for value in values] + ["%.3f" % total]))
    return [row for total, row in sorted(rows, key=lambda item: -item[0])]


def register_rows(result):
    rows = []
    for (base, kind), (count, cycles, changes, clock_pin, holding, total) in result["registers"].items():
        rows.append((holding, [unit_label(base, result["members"][base]), kind, "{:,}".format(count),
                               "%.1f" % (cycles / count / 1e6), "%.2f" % (changes / count / 1e6),
                               "%.1f %%" % (100 * changes / cycles) if cycles else "n/a",
                               "%.3f" % (clock_pin * 1e3), "%.3f" % (holding * 1e3), "%.3f" % (total * 1e3)]))
    return [row for holding, row in sorted(rows, key=lambda item: -item[0])]


REGISTER_HEADINGS = ["Unit", "Kind", "Registers", "Clock cycles (M/s)", "Output changes (M/s)",
                     "Cycles that change", "Clock pins (mW)", "Clock pins, holding cycles (mW)", "Registers (mW)"]
CHECK_HEADINGS = ["Sum", "Table (mW)", "Figure (mW)", "Difference", "Within 0.5 %"]


def method_lines(method, slew, clock_part):
    lines = ["The flip-flop clock-pin part is the Liberty internal power of each register's clock pin at the "
             "pin's toggle rate: rise and fall energy averaged, each state group weighted by the probability of "
             "its 'when' from the pins' duty, at a clock slew of %.0f ps." % slew,
             "On the %d registers whose other pins do not toggle, the table's internal power is %.4f to %.4f "
             "times the estimate (median %.4f)." % (method["quiet"], method["low"], method["high"],
                                                    method["median"]),
             "At %.0f ps the part would be %.3f mW, at %.0f ps %.3f mW, against %.3f mW at %.0f ps." % (
                 method["sensitivity"][0][0], method["sensitivity"][0][1] * 1e3, method["sensitivity"][1][0],
                 method["sensitivity"][1][1] * 1e3, clock_part * 1e3, slew),
             "Where the estimate exceeds a register's whole internal power the excess is %.4f mW over %d "
             "registers; the rest of each register's power is 'flip-flops, other'." % (method["excess"] * 1e3,
                                                                                      method["over"])]
    return lines


def write_text(result, method, checks, estimate, cells, slew, arguments):
    figures = result["figures"]
    print("sign-off folder %s, layout %s (DEF SHA-256 %s)" % (arguments.signoff, arguments.final_dir,
                                                              result["checksum"]))
    print()
    print("Power by class (mW)")
    print(table(class_rows(result, figures["power_mw"]), ["Class", "Cells", "Internal", "Switching", "Leakage",
                                                          "Total", "Share of power_mw"]))
    print()
    for line in method_lines(method, slew, result["classes"]["flip-flop clock pins"].total):
        print(line)
    print()
    print(table(checks, CHECK_HEADINGS))
    print("SRAM estimates of the statement of work added by the sign-off: %.3f mW" % estimate)
    print("block with the SRAM estimates standing for the SRAMs: %.3f mW of standard cells + %.3f mW = %.3f mW"
          % (cells, estimate, cells + estimate))
    print()
    print("Power by unit (mW)")
    print(table(unit_rows(result), UNIT_HEADINGS))
    print()
    print("Registers clocked in cycles where they hold their value")
    print(table(register_rows(result), REGISTER_HEADINGS))


RECOGNITION = (
    "Classes: the SRAM macros are the cells with an estimate in the limits' ``[power] macro_mw``. The clock "
    "tree is the power check's clock group, the instances with an output that carries a clock (clock "
    "buffers, inverters and gates). The flip-flops and latches are its sequential group, less the macros. "
    "Hold buffers are the top-level instances named ``hold<N>``, port buffers ``input<N>`` and "
    "``output<N>``, repair buffers ``rebuffer<N>``, ``load_slew<N>``, ``split<N>``, ``wire<N>``, "
    "``max_cap<N>`` and ``max_length<N>``, scan chain buffers ``scan_in_buffer_<N>`` and "
    "``scan_out_buffer_<N>``, the names that hold repair, port buffering, design and timing repair and scan "
    "stitching give; these classes take buffers and inverters only. Combinational logic is every other cell "
    "inside a unit and the top-level cells named ``_<N>_`` (synthesis) and ``remap<N>``. Spare cells are the "
    "top-level instances named ``spare_<...>``; the sums against the sign-off's figures count them with the "
    "combinational logic. Fill and tap cells are known by their cell names. Any other instance stops the script.")


def write_rst(path, result, method, checks, estimate, cells, slew, arguments):
    figures = result["figures"]
    lines = [".. This file is generated by scripts/power_table.py (make power-table).", "",
             "Figures from the sign-off folder ``%s`` on the layout ``%s`` (DEF SHA-256 ``%s``)." % (
                 arguments.signoff, arguments.final_dir, result["checksum"]), "",
             "Power by class, in mW, on the workload at TT:", "",
             table(class_rows(result, figures["power_mw"]), ["Class", "Cells", "Internal", "Switching", "Leakage",
                                                             "Total", "Share of power_mw"]), ""]
    lines += [RECOGNITION, "", " ".join(method_lines(method, slew, result["classes"]["flip-flop clock pins"].total)),
              "",
              "The classes summed against the run's figures:", "", table(checks, CHECK_HEADINGS), "",
              "The sign-off adds the statement of work's SRAM estimates, %.3f mW, to the SRAM views' own power. "
              "With the estimates standing for the SRAMs, the block takes %.3f mW of standard cells + %.3f mW = "
              "%.3f mW." % (estimate, cells, estimate, cells + estimate), "",
              "Power by unit, in mW (units with an index are summed, their count in brackets):", "",
              table(unit_rows(result), UNIT_HEADINGS), "",
              "Registers by unit and kind ('enable': a synthesized flip-flop whose name holds an enable type such "
              "as ``$_DFFE_``), with their mean clock cycles and output changes a second, the share of cycles in "
              "which the output changes, and the clock-pin power, in whole and in the cycles where the output "
              "holds its value (the clock-pin power times the share of cycles without a change):", "",
              table(register_rows(result), REGISTER_HEADINGS), ""]
    paragraphs = [text if text.startswith(("..", "=")) else textwrap.fill(text, 100, break_long_words=False,
                                                                           break_on_hyphens=False)
                  for text in lines]
    Path(path).write_text("\n".join(paragraphs))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its power check")
    parser.add_argument("--final-dir", required=True, help="layout folder with gonbad_adr.def of that run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock slew at the registers, ps")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    try:
        result = measure(arguments)
        method = method_check(result, arguments.clock_slew)
        checks, estimate, cells = totals(result)
    except (TableError, OSError, KeyError) as error:
        print("power_table: %s" % error, file=sys.stderr)
        return 1
    write_text(result, method, checks, estimate, cells, arguments.clock_slew, arguments)
    if arguments.rst:
        write_rst(arguments.rst, result, method, checks, estimate, cells, arguments.clock_slew, arguments)
    failed = [row[0] for row in checks if row[-1] != "pass"]
    if failed:
        print("power_table: parts that do not add up to the figure within 0.5 %%: %s" % "; ".join(failed),
              file=sys.stderr)
        return 1
    print("POWER TABLE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
