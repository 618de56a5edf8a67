#!/usr/bin/env python3
"""Behavioural Verilog models, from Liberty, of the standard cells that a netlist uses.

Yosys does not read the state table of an integrated clock gate, so that model is written from
the cell's clock-gating attributes.
"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "parameter", "localparam", "logic"}
BRACE = re.compile(r"[{}]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


class ModelError(Exception):
    pass


def used_cells(netlist_text, suffix):
    """Masters of the instances in a flat netlist that end in the kit's suffix."""
    cells = {}
    for match in INSTANCE.finditer(netlist_text):
        master = match.group(1)
        if master in KEYWORDS or not master.endswith(suffix):
            continue
        cells[master] = cells.get(master, 0) + 1
    return cells


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def closing_brace(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if not depth:
            return match.end()
    raise ModelError("unbalanced braces after offset %d" % start)


def cell_groups(text, wanted):
    """Body of each wanted cell group of a Liberty file."""
    groups = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) in wanted:
            groups[match.group(1)] = text[match.end():closing_brace(text, match.end()) - 1]
    return groups


def pin_groups(body):
    """Top-level pin groups of a cell body as (name, text)."""
    pins = []
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body, re.M):
        pins.append((match.group(1), body[match.end():closing_brace(body, match.end()) - 1]))
    return pins


def attribute(text, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text, re.M)
    return match.group(1).strip() if match else None


def clock_gate_model(cell, body):
    """Model of an integrated clock gate from its clock-gating attributes."""
    kind = attribute(body, "clock_gating_integrated_cell")
    roles = {}
    for pin, text in pin_groups(body):
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                     "clock_gate_out_pin"):
            if attribute(text, role) == "true":
                roles[role] = pin
    clock = roles.get("clock_gate_clock_pin")
    enable = roles.get("clock_gate_enable_pin")
    test = roles.get("clock_gate_test_pin")
    gated = roles.get("clock_gate_out_pin")
    if kind not in ("latch_posedge", "latch_posedge_precontrol") or not (clock and enable and gated):
        raise ModelError("clock gate %s of kind %s cannot be modelled" % (cell, kind))
    if kind == "latch_posedge_precontrol" and not test:
        raise ModelError("clock gate %s has no test pin" % cell)
    ports = [gated, clock, enable] + ([test] if test else [])
    latch_input = "%s | %s" % (enable, test) if kind == "latch_posedge_precontrol" else enable
    lines = ["module %s(%s);" % (cell, ", ".join(ports)),
             "  output %s;" % gated,
             "  input %s;" % clock,
             "  input %s;" % enable]
    if test:
        lines.append("  input %s;" % test)
    lines += ["  reg enable_latch;",
              "  always @*",
              "    if (!%s) enable_latch = %s;" % (clock, latch_input),
              "  assign %s = %s & enable_latch;" % (gated, clock),
              "endmodule"]
    return "\n".join(lines) + "\n"


def yosys_models(liberty_files, workdir):
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in liberty_files)
    output = Path(workdir) / "liberty_cells.v"
    script += "write_verilog -noattr %s" % output
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ModelError("yosys failed on the Liberty files:\n%s" % (result.stderr or result.stdout)[-2000:])
    modules = {}
    for match in re.finditer(r"^module ([\w$]+)\(.*?^endmodule\n", output.read_text(), re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def build(netlist_paths, liberty_files, workdir, suffix):
    cells = {}
    for path in netlist_paths:
        for cell, count in used_cells(Path(path).read_text(), suffix).items():
            cells[cell] = cells.get(cell, 0) + count
    if not cells:
        raise ModelError("no cell of the kit found in %s" % ", ".join(map(str, netlist_paths)))

    groups = {}
    sources = {}
    for path in liberty_files:
        for name, body in cell_groups(read_text(path), cells).items():
            if name in cells and name not in groups:
                groups[name] = body
                sources[name] = path

    physical = []
    missing = []
    gates = {}
    for cell in sorted(cells):
        body = groups.get(cell)
        if body is None:
            missing.append(cell)
            continue
        if attribute(body, "clock_gating_integrated_cell"):
            gates[cell] = clock_gate_model(cell, body)
            continue
        for pin, text in pin_groups(body):
            if attribute(text, "direction") == "output" and attribute(text, "function") is None:
                raise ModelError("output %s of %s has no function in %s" % (pin, cell, sources[cell]))

    models = yosys_models(sorted({sources[cell] for cell in cells if cell in sources and cell not in gates}),
                          workdir)
    text = []
    for cell in sorted(cells):
        if cell in gates:
            text.append(gates[cell])
        elif cell in models:
            text.append(models[cell])
        elif cell not in missing:
            raise ModelError("Yosys wrote no model of %s" % cell)
    for cell in missing:
        physical.append(cell)
    return "".join(text), cells, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--suffix", default="_ASAP7_75t_L|_ASAP7_75t_SL|_ASAP7_75t_R")
    parser.add_argument("--allow-without-model", nargs="*", default=[],
                        help="cells with no Liberty view that carry no function (taps)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    suffixes = tuple(arguments.suffix.split("|"))
    try:
        text, cells, without = build(arguments.netlist, arguments.liberty, Path(arguments.out).parent, suffixes)
    except ModelError as error:
        print("cell_models: %s" % error, file=sys.stderr)
        return 1
    unknown = [cell for cell in without if cell not in arguments.allow_without_model]
    if unknown:
        print("cell_models: no Liberty view of %s" % ", ".join(unknown), file=sys.stderr)
        return 1

    # a physical cell gets a module without ports, so an instance with a connection fails to build
    text += "".join("module %s();\nendmodule\n" % cell for cell in without)
    Path(arguments.out).write_text(text)
    print("cell_models: %d cell types modelled, %d instances; left out: %s" % (
        len(cells) - len(without), sum(cells.values()), ", ".join(without) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
