#!/usr/bin/env python3
import argparse
import re

from own_report import CannotRun, need_file, run

WINDOW = 256                    # shifted bits compared after each chain has filled
TILE_CHAIN = re.compile(r"^chain (\d+): scan_in\[(\d+)\] -> (\d+) flops -> scan_out\[(\d+)\]$")
TOP_CHAIN = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+([01])\s+scan_out\[(\d+)\]$")


# {chain: (flops, inverting)} from the flow's chain reports. The tile's stitching report lists each
# chain's flops, and every kit scan flop drives its chain from QN, so a chain inverts when its length
# is odd. The top's check walks each chain through its tile and counts the inversions itself.
def expected_chains(path, kind):
    chains = {}
    lines = open(need_file(path, "scan chain report")).read().splitlines()
    if kind == "tile":
        for line in lines:
            if line.startswith("  "):
                continue
            match = TILE_CHAIN.match(line)
            if not match:
                raise CannotRun(f"{path}: unparsed line: {line}")
            chain, port_in, flops, port_out = map(int, match.groups())
            if not chain == port_in == port_out:
                raise CannotRun(f"{path}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
            chains[chain] = (flops, flops % 2)
    elif kind == "top":
        if not lines or not lines[-1].startswith("scan check: pass"):
            raise CannotRun(f"{path}: the flow's own chain check did not pass, so its lengths are not taken")
        header = None
        for line in lines[:-1]:
            if line.startswith("chain ") and "chain_flops" in line:
                header = line
                continue
            if header is None or not line.strip() or re.match(r"^\d+ of \d+ top scan flops", line):
                continue
            match = TOP_CHAIN.match(line)
            if not match:
                raise CannotRun(f"{path}: unparsed line: {line}")
            chain, port_out = int(match.group(1)), int(match.group(8))
            if chain != port_out:
                raise CannotRun(f"{path}: chain {chain} ends at scan_out[{port_out}]")
            chains[chain] = (int(match.group(6)), int(match.group(7)))
        if header is None:
            raise CannotRun(f"{path}: no chain table")
    else:
        raise CannotRun(f"unknown report kind {kind}")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    return chains


# The trace of the bench: one line a shift cycle with the bits driven into scan_in before the
# rising edge and the bits seen on scan_out after it, chain 0 rightmost.
def read_trace(path, level):
    lines = open(need_file(path, "simulation trace")).read().splitlines()
    if not lines:
        raise CannotRun(f"{path}: empty")
    header = re.fullmatch(r"level (\S+) chains (\d+) cycles (\d+)", lines[0])
    if not header or header.group(1) != level:
        raise CannotRun(f"{path}: no header for {level}")
    chains, cycles = int(header.group(2)), int(header.group(3))
    if lines[-1] != "end":
        raise CannotRun(f"{path}: the simulation stopped before its end")
    inputs, outputs = [], []
    for number, line in enumerate(lines[1:-1], 2):
        match = re.fullmatch(r"cycle (\d+) in ([01xz]+) out ([01xz]+)", line)
        if not match or int(match.group(1)) != len(inputs) or len(match.group(2)) != chains or len(match.group(3)) != chains:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        inputs.append(match.group(2)[::-1])
        outputs.append(match.group(3)[::-1])
    if len(inputs) != cycles:
        raise CannotRun(f"{path}: {len(inputs)} of {cycles} cycles")
    return chains, inputs, outputs


def flip(bit, inverting):
    return bit if bit not in "01" or not inverting else "10"[int(bit)]


# The length and inversion under which the chain's output repeats its input over the last window.
def observed(stream_in, stream_out):
    cycles = len(stream_in)
    for delay in range(cycles - WINDOW + 1):
        for inverting in (0, 1):
            if all(stream_out[t] == flip(stream_in[t - delay], inverting) for t in range(cycles - WINDOW, cycles)):
                return delay + 1, inverting
    return None


def cycles_needed(arguments):
    chains = expected_chains(arguments.chains, arguments.kind)
    print(max(flops for flops, _ in chains.values()) + WINDOW + 8)


def check(results, arguments):
    chains = expected_chains(arguments.chains, arguments.kind)
    count, inputs, outputs = read_trace(arguments.trace, arguments.level)
    if count != len(chains):
        raise CannotRun(f"the bench shifts {count} chains, the report lists {len(chains)}")
    words = ("upright", "inverted")
    for chain, (flops, inverting) in sorted(chains.items()):
        stream_in = [bits[chain] for bits in inputs]
        stream_out = [bits[chain] for bits in outputs]
        if len(stream_in) < flops + WINDOW:
            raise CannotRun(f"{len(stream_in)} cycles are too few for chain {chain} of {flops} flops")
        if {"0", "1"} - set(stream_in[-WINDOW:]):
            raise CannotRun(f"chain {chain} was driven with a constant")
        compared = range(flops - 1, len(stream_in))
        unknown = sum(1 for t in compared if stream_out[t] not in "01")
        wrong = sum(1 for t in compared if stream_out[t] != flip(stream_in[t - flops + 1], inverting))
        found = observed(stream_in, stream_out)
        seen = f"{found[0]} flops, {words[found[1]]}" if found else "no length repeats the input"
        results.line(wrong == 0, f"{arguments.level} chain {chain}",
                     f"{seen}; {wrong} of {len(compared)} bits wrong, {unknown} unknown",
                     f"{flops} flops, {words[inverting]}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of one level's netlist")
    parser.add_argument("action", choices=["cycles", "check"])
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--kind", required=True, choices=["tile", "top"])
    parser.add_argument("--level")
    parser.add_argument("--trace")
    arguments = parser.parse_args()
    if arguments.action == "cycles":
        try:
            cycles_needed(arguments)
        except CannotRun as error:
            print(f"FAIL scan shift input: cannot run: {error}")
            raise SystemExit(1)
        return
    if not arguments.level or not arguments.trace:
        parser.error("check needs --level and --trace")
    run("scan shift", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
