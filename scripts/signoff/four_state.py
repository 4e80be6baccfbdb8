#!/usr/bin/env python3
import argparse
import os
import re

from own_report import CannotRun, need_file, run

# The specification's minimum reset length, in cycles of the reset's own clock. Every control output
# must be known from that cycle of the reset on.
RESET_CYCLES = 4
PIX_LINE = re.compile(r"pix (\d+) reset ([01]) vout ([01xz]{40}) ([01xz]{40}) ([01xz]{40}) ([01xz]{40})")
APB_LINE = re.compile(r"apb (\d+) reset ([01]) access ([01xz]) pready ([01xz]) pslverr ([01xz]) prdata ([01xz]{32})")
OUTPUTS = {"pix": ["vout_y0", "vout_y1", "vout_cb", "vout_cr"], "apb": ["apb_pready", "apb_pslverr", "apb_prdata"]}


def read_trace(path):
    samples = {"pix": [], "apb": []}
    lines = open(need_file(path, "simulation trace")).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the simulation stopped before its end")
    for number, line in enumerate(lines[:-1], 1):
        if match := PIX_LINE.fullmatch(line):
            domain, values = "pix", match.group(3, 4, 5, 6)
        elif match := APB_LINE.fullmatch(line):
            domain, values = "apb", match.group(4, 5, 6)
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        if int(match.group(1)) != len(samples[domain]):
            raise CannotRun(f"{path}:{number}: {domain} cycle out of order")
        samples[domain].append((int(match.group(2)), values))
    for domain, rows in samples.items():
        if len(rows) <= RESET_CYCLES or all(reset for reset, _ in rows):
            raise CannotRun(f"{path}: too few {domain} cycles, or none out of reset")
    return samples


def check(results, arguments):
    if os.path.abspath(arguments.netlist) != os.path.abspath(arguments.final):
        results.info(f"the final netlist {arguments.final} is missing, so {arguments.netlist} stands in")
    results.info(f"simulated {arguments.netlist} with the tile's {arguments.tile}, from unknown state")
    samples = read_trace(arguments.trace)
    for domain, names in OUTPUTS.items():
        rows = samples[domain]
        for index, name in enumerate(names):
            known = [set(values[index]) <= {"0", "1"} for _, values in rows]
            unknown = [cycle for cycle in range(RESET_CYCLES, len(rows)) if not known[cycle]]
            settled = next((cycle for cycle in range(len(rows)) if all(known[cycle:])), None)
            since = f"known from {domain} cycle {settled}" if settled is not None else "still unknown at the end"
            results.line(not unknown, name, f"{len(unknown)} of {len(rows) - RESET_CYCLES} samples unknown; {since}",
                         f"known from {domain} cycle {RESET_CYCLES} of the reset on")


def main():
    parser = argparse.ArgumentParser(description="Control outputs of the top known after reset, in a four-state simulation")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist that was simulated")
    parser.add_argument("--final", required=True, help="the top's final netlist")
    parser.add_argument("--tile", required=True, help="the tile's netlist that was simulated")
    arguments = parser.parse_args()
    run("four-state", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
