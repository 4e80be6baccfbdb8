#!/usr/bin/env python3
import argparse
import re

from four_state import PIX_LINE
from own_report import CannotRun, need_file, run

# The interface notes: every vout_ output is black from the second edge after pix_rst_n is seen low. The
# input is low from time 0, so the first edge sees it and the third edge makes the outputs black, which
# the trace samples as pixel cycle 2. APB outputs are known from the APB side's minimum reset length on.
BLACK_FROM = 2
APB_KNOWN_FROM = 4
BLACK = {"vout_y0": "0001000000" * 4, "vout_y1": "0001000000" * 4,
         "vout_cb": "1000000000" * 4, "vout_cr": "1000000000" * 4}
STATUS_ADDRESS = "004"
STATUS_BOTH_RESETS = format(3, "032b")
APB_LINE = re.compile(r"apb (\d+) reset ([01]) access ([01xz]) write ([01xz]) address ([0-9a-fxz]{3}) "
                      r"pready ([01xz]) pslverr ([01xz]) prdata ([01xz]{32})")


def known(bits):
    return set(bits) <= {"0", "1"}


def read_trace(path):
    pix, apb = [], []
    lines = open(need_file(path, "simulation trace")).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the simulation stopped before its end")
    for number, line in enumerate(lines[:-1], 1):
        if match := PIX_LINE.fullmatch(line):
            rows = pix
            sample = {"reset": match.group(2) == "1", "vout": dict(zip(BLACK, match.group(3, 4, 5, 6)))}
        elif match := APB_LINE.fullmatch(line):
            rows = apb
            sample = dict(zip(["reset", "access", "write", "address", "pready", "pslverr", "prdata"], match.group(2, 3, 4, 5, 6, 7, 8)))
            sample["reset"] = sample["reset"] == "1"
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        if int(match.group(1)) != len(rows):
            raise CannotRun(f"{path}:{number}: cycle out of order")
        rows.append(sample)
    if len(pix) <= BLACK_FROM or len(apb) <= APB_KNOWN_FROM:
        raise CannotRun(f"{path}: too few cycles")
    return pix, apb


# Completed STATUS reads after both resets, as (APB cycle, PRDATA).
def status_reads(apb):
    reads = []
    for cycle, sample in enumerate(apb):
        if sample["reset"] or cycle < APB_KNOWN_FROM:
            continue
        if sample["access"] == "1" and sample["pready"] == "1" and sample["write"] == "0" \
                and sample["address"] == STATUS_ADDRESS:
            reads.append((cycle, sample["prdata"]))
    return reads


def check(results, arguments):
    results.info(f"simulated {arguments.netlist} with the tile's {arguments.tile}, from unknown state, "
                 f"both resets at their minimum length")
    pix, apb = read_trace(arguments.trace)
    if any(sample["reset"] for sample in pix[BLACK_FROM + 3:]):
        raise CannotRun("the pixel reset is longer than its minimum in the trace")

    # BLACK ON EVERY ROW
    # No row is enabled in the bench, so the outputs stay black to the end.
    for name, black in BLACK.items():
        samples = [sample["vout"][name] for sample in pix[BLACK_FROM:]]
        unknown = [BLACK_FROM + index for index, bits in enumerate(samples) if not known(bits)]
        wrong = [BLACK_FROM + index for index, bits in enumerate(samples) if known(bits) and bits != black]
        first = min(unknown + wrong, default=None)
        where = f", first at pixel cycle {first}" if first is not None else ""
        results.line(not unknown and not wrong, name,
                     f"{len(unknown)} unknown and {len(wrong)} not black of {len(samples)} samples{where}",
                     f"known and black from pixel cycle {BLACK_FROM} to the end")

    # APB OUTPUTS KNOWN
    for name in ["pready", "pslverr", "prdata"]:
        unknown = [cycle for cycle in range(APB_KNOWN_FROM, len(apb)) if not known(apb[cycle][name])]
        where = f", first at APB cycle {unknown[0]}" if unknown else ""
        results.line(not unknown, f"apb_{name}", f"{len(unknown)} of {len(apb) - APB_KNOWN_FROM} samples unknown{where}",
                     f"known from APB cycle {APB_KNOWN_FROM} on")

    # STATUS AFTER BOTH RESETS
    # The first read must find 3 exactly. Later reads may fall to 1 once the all-zero set is loaded and
    # to 0 once its handshake ends, and the last one must be 0.
    reads = status_reads(apb)
    if not reads:
        raise CannotRun("no completed STATUS read after both resets in the trace")
    cycle, first = reads[0]
    results.line(first == STATUS_BOTH_RESETS, "first STATUS read", f"{first} at APB cycle {cycle}",
                 f"{STATUS_BOTH_RESETS} (3)")
    values = [int(bits, 2) if known(bits) else None for _, bits in reads]
    order = {3: 0, 1: 1, 0: 2}
    stages = [order.get(value) for value in values]
    steady = None not in stages and stages == sorted(stages) and values[-1] == 0
    shown = " ".join("x" if value is None else str(value) for value in values)
    results.line(steady, "STATUS reads", shown, "3 until the load, then 1, then 0, all known")


def main():
    parser = argparse.ArgumentParser(description="Top outputs after both resets at their minimum length, in a four-state simulation")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist that was simulated")
    parser.add_argument("--tile", required=True, help="the tile's netlist that was simulated")
    arguments = parser.parse_args()
    run("four-state minimum reset", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
