#!/usr/bin/env python3
"""Chain flush test of a netlist with stitched scan chains, in Verilator.

Every chain must return at scan_out what entered at scan_in, as many shift cycles later as the
layout's chain list has flip-flops, and inverted by each flip-flop that passes on its inverted
output.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import cell_models

HERE = Path(__file__).resolve().parent
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] (\d+)$")
MEMBER = re.compile(r"^  (\S+) (\w+)$")
LOCKUP = re.compile(r"^  (\S+) lockup (\w+)$")
TAIL = re.compile(r"^  scan_out\[(\d+)\]$")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
RESULT = re.compile(r"^chain (\d+) length (\d+)( inverted)?: (pass|FAIL, .*)$")
VERDICT = re.compile(r"^CHAIN FLUSH (PASS|FAIL): .*$")
SIMULATOR_LINES = re.compile(r"^(- \S.*|\s*)$")


class FlushError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    """Chains as a list of (scan_in bit, flip-flop count, members), members as (name, kind)."""
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        lockup = LOCKUP.match(line)
        member = MEMBER.match(line)
        tail = TAIL.match(line)
        if header:
            if current is not None:
                raise FlushError("%s:%d: chain %s has no scan_out line" % (path, number, current[0]))
            if header.group(1) != header.group(2):
                raise FlushError("%s:%d: chain %s starts at scan_in[%s]" % (path, number, header.group(1),
                                                                             header.group(2)))
            current = (int(header.group(1)), int(header.group(3)), [])
        elif current is None:
            raise FlushError("%s:%d: line outside a chain: %r" % (path, number, line))
        elif tail:
            if int(tail.group(1)) != current[0]:
                raise FlushError("%s:%d: chain %d ends at scan_out[%s]" % (path, number, current[0],
                                                                            tail.group(1)))
            flops = sum(1 for name, kind in current[2] if kind == "flop")
            if flops != current[1]:
                raise FlushError("%s: chain %d lists %d flip-flops, its header %d" % (path, current[0],
                                                                                     flops, current[1]))
            chains.append(current)
            current = None
        elif lockup:
            current[2].append((unescape(lockup.group(1)), "lockup"))
        elif member:
            current[2].append((unescape(member.group(1)), "flop"))
        else:
            raise FlushError("%s:%d: line not understood: %r" % (path, number, line))
    if current is not None:
        raise FlushError("%s: chain %d has no scan_out line" % (path, current[0]))
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise FlushError("%s: chains are not numbered 0 to %d in order" % (path, len(chains) - 1))
    return chains


def netlist_outputs(text):
    """Output pin in use of each instance, Q or QN, by instance name."""
    pins = {}
    for match in CELL.finditer(text):
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        pins[name] = (match.group(1), {pin for pin, net in connections.items() if net})
    return pins


def polarity(chains, pins):
    """Whether each chain inverts, from the output pin that each member passes on."""
    inverted = []
    for index, count, members in chains:
        inversions = 0
        for name, kind in members:
            if name not in pins:
                raise FlushError("chain %d: %s is not in the netlist" % (index, name))
            master, used = pins[name]
            if kind == "flop" and "SI" not in used:
                raise FlushError("chain %d: %s (%s) has no scan input connected" % (index, name, master))
            if "QN" in used and "Q" not in used:
                inversions += 1
            elif "Q" not in used:
                raise FlushError("chain %d: %s (%s) drives neither Q nor QN" % (index, name, master))
        inverted.append(inversions % 2)
    return inverted


def write_table(path, chains, inverted):
    lengths = ", ".join(str(count) for index, count, members in chains)
    flags = ", ".join("1'b%d" % flag for flag in inverted)
    Path(path).write_text(
        "localparam int CHAINS = %d;\n" % len(chains)
        + "localparam int MAX_LENGTH = %d;\n" % max(count for index, count, members in chains)
        + "localparam int LENGTH [CHAINS] = '{%s};\n" % lengths
        + "localparam bit INVERTED [CHAINS] = '{%s};\n" % flags)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise FlushError("%s ran past %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def judge(log, chains):
    """Reads the simulation log; every line must be the bench's or a known line of the simulator."""
    results = {}
    verdict = None
    for line in Path(log).read_text().splitlines():
        result = RESULT.match(line)
        final = VERDICT.match(line)
        if result:
            results[int(result.group(1))] = line
        elif final:
            verdict = final.group(1)
        elif not SIMULATOR_LINES.match(line):
            raise FlushError("simulation log line not understood: %r" % line)
    if verdict is None:
        raise FlushError("simulation log %s has no verdict" % log)
    missing = [index for index, count, members in chains if index not in results]
    if missing:
        raise FlushError("no result for chains %s" % missing)
    failed = [line for line in results.values() if "FAIL" in line]
    return verdict == "PASS" and not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--expect-chains", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--memories", nargs="+", required=True, help="behavioural models of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        # chains and their polarity
        chains = read_chains(arguments.chains)
        if len(chains) != arguments.expect_chains:
            raise FlushError("%d chains listed, %d expected" % (len(chains), arguments.expect_chains))
        text = Path(arguments.netlist).read_text()
        inverted = polarity(chains, netlist_outputs(text))
        write_table(out / "chain_table.svh", chains, inverted)

        # cell models, taps as empty modules
        models, cells, without = cell_models.build([arguments.netlist], arguments.liberty, out,
                                                   ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
        physical = [cell for cell in without if cell.startswith("TAPCELL")]
        if len(physical) != len(without):
            raise FlushError("no Liberty view of %s" % ", ".join(sorted(set(without) - set(physical))))
        models += "".join("module %s();\nendmodule\n" % cell for cell in physical)
        (out / "cells.v").write_text(models)

        # build and shift
        build = out / "build"
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "chain_flush_tb", "-I%s" % out, "-Mdir", str(build), "-o", "chain_flush",
                   str(out / "cells.v")] + [str(Path(path).resolve()) for path in arguments.memories] + [
                   str(Path(arguments.netlist).resolve()), str(HERE / "chain_flush_tb.sv")]
        print("chain_flush: %d chains of %d to %d flip-flops, building the simulation" % (
            len(chains), min(c[1] for c in chains), max(c[1] for c in chains)), flush=True)
        if run(command, out / "build.log", arguments.build_timeout) != 0:
            errors = re.findall(r"^%Error.*$", (out / "build.log").read_text(), re.M)
            raise FlushError("the simulation did not build, %d errors, first: %s (log %s)" % (
                len(errors), errors[0] if errors else "none printed", out / "build.log"))

        # A net with two drivers would leave the outcome to the simulator's choice.
        warnings = sorted(set(re.findall(r"^%Warning-(\w+)", (out / "build.log").read_text(), re.M)))
        if warnings:
            raise FlushError("the build warns of %s (log %s)" % (", ".join(warnings), out / "build.log"))
        code = run([str(build / "chain_flush"), "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed],
                   out / "sim.log", arguments.run_timeout)
        passed = judge(out / "sim.log", chains)
        if code != 0:
            raise FlushError("the simulation ended with exit %d (log %s)" % (code, out / "sim.log"))
    except (FlushError, cell_models.ModelError) as error:
        print("chain_flush: %s" % error, file=sys.stderr)
        print("CHAIN FLUSH FAIL")
        return 1
    for line in Path(out / "sim.log").read_text().splitlines():
        if RESULT.match(line) and "FAIL" in line or VERDICT.match(line):
            print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
