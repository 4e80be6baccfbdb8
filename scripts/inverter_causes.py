#!/usr/bin/env python3
"""Counts the inverters of a synthesized netlist by what they sit between.

Reads a flat gate-level netlist of the kit's cells (one module, named port connections) and sorts every
inverter cell by its driver and its loads:

  register to register   a flip-flop output into flip-flop data pins only
  register to macro      a flip-flop output into a macro pin (SRAM, hardened tile), perhaps beside registers
  register to mux        a flip-flop output into a mux or other logic that also reads the register itself
                         or one register apart (the same bit in true and complemented form)
  port                   an input port into the inverter, or the inverter into an output port
  other                  all else (logic to logic, logic to register, macro to anything)

The kit's flip-flops have an inverted output only, so a register that stores its RTL value needs an
inverter wherever that value is read in true form. Usage:

  inverter_causes.py NETLIST [--top NAME] [--detail N] [--max-inverters N]

--detail lists the N largest groups of each class by the module path of the driving register.
--max-inverters makes the exit status 1 when the netlist holds more inverters than N.
Exit 2 on a netlist that can't be read: an unparsed statement, no module, no cell or no inverter pin.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "mix_y", "mix_cb", "mix_cr",
               "scan_out"}
MACROS = ("fakeram", "me_tile")


def fail(message):
    print(f"inverter_causes: {message}", file=sys.stderr)
    sys.exit(2)


def parse(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        fail(f"{path}: no module")
    body = None
    for name, content in modules:
        if top is None or name == top:
            body = content
            break
    if body is None:
        fail(f"{path}: no module {top}")
    inputs, outputs = set(), set()
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(")") and statement.strip(") \n") == "":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            m = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if not m:
                fail(f"unparsed declaration: {statement[:80]}")
            names = [n.strip() for n in m.group(5).split(",") if n.strip()]
            bits = []
            for n in names:
                if m.group(2):
                    hi, lo = int(m.group(3)), int(m.group(4))
                    for i in range(min(hi, lo), max(hi, lo) + 1):
                        bits.append(f"{n}[{i}]")
                else:
                    bits.append(n)
            if head == "input":
                inputs.update(bits)
            elif head == "output":
                outputs.update(bits)
            continue
        if head == "assign":
            m = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not m:
                fail(f"unparsed assign: {statement[:80]}")
            cells.append(("assign", "assign", {"Y": m.group(1).strip(), "A": m.group(2).strip()}))
            continue
        if statement.startswith(")") or head in ("endmodule",):
            continue
        m = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not m:
            # the module header's port list ends with ")" and is consumed above
            if statement.startswith("(") or re.match(r"^[\w\s,\[\]\\.$]*\)$", statement):
                continue
            fail(f"unparsed statement: {statement[:80]}")
        master, inst, pins_text = m.group(1), m.group(2), m.group(3)
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", pins_text, flags=re.S):
            pins[pm.group(1)] = pm.group(2)
        if not pins:
            fail(f"cell {inst} has no pins")
        cells.append((master, inst, pins))
    if not [c for c in cells if c[0] != "assign"]:
        fail(f"{path}: no cells")
    return inputs, outputs, cells


def nets_of(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [n.strip() for n in expr.strip("{}").split(",") if n.strip()]
    return [expr]


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith(MACROS):
        return "macro"
    if master.startswith("INV"):
        return "inverter"
    if master == "assign":
        return "assign"
    return "logic"


def module_path(inst):
    name = inst.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--detail", type=int, default=0)
    parser.add_argument("--max-inverters", type=int)
    args = parser.parse_args()

    inputs, outputs, cells = parse(args.netlist, args.top)
    driver = {}
    loads = defaultdict(list)
    for master, inst, pins in cells:
        for pin, expr in pins.items():
            for net in nets_of(expr):
                if pin in OUTPUT_PINS or (master == "assign" and pin == "Y"):
                    driver[net] = (master, inst, pin)
                else:
                    loads[net].append((master, inst, pin))

    def source(net, depth=0):
        """The cell that drives a net, through assigns."""
        d = driver.get(net)
        if d and d[0] == "assign" and depth < 8:
            return source(cells_by_inst[d[1]][2]["A"], depth + 1)
        return d

    cells_by_inst = {inst: (master, inst, pins) for master, inst, pins in cells}

    def sinks(net, depth=0):
        out = []
        for load in loads.get(net, []):
            if load[0] == "assign" and depth < 8:
                target = cells_by_inst[load[1]][2]["Y"]
                if target in outputs:
                    out.append(("port", target, "out"))
                out.extend(sinks(target, depth + 1))
            else:
                out.append(load)
        if net in outputs:
            out.append(("port", net, "out"))
        return out

    counts = Counter()
    groups = defaultdict(Counter)
    inverters = 0
    for master, inst, pins in cells:
        if kind(master) != "inverter":
            continue
        inverters += 1
        if "A" not in pins or "Y" not in pins:
            fail(f"inverter {inst} without A or Y")
        a, y = pins["A"], pins["Y"]
        src = source(a)
        sink_list = sinks(y)
        sink_kinds = {kind(s[0]) if s[0] != "port" else "port" for s in sink_list}
        if a in inputs or (src is None and a in inputs) or "port" in sink_kinds:
            cls = "port"
        elif src is not None and kind(src[0]) == "register":
            reg = src[1]
            if sink_kinds and sink_kinds <= {"register"}:
                cls = "register to register"
            elif "macro" in sink_kinds:
                cls = "register to macro"
            else:
                # does a logic load also read a register one apart from this one (its predecessor or a
                # successor), that is the same word in the other form?
                partner_nets = set()
                reg_pins = cells_by_inst[reg][2]
                pred = source(reg_pins.get("D", ""))
                if pred is not None and kind(pred[0]) == "register":
                    partner_nets.add(next(n for p, n in cells_by_inst[pred[1]][2].items() if p in ("QN", "Q")))
                for load in loads.get(a, []):
                    if kind(load[0]) == "register":
                        q = next((n for p, n in cells_by_inst[load[1]][2].items() if p in ("QN", "Q")), None)
                        if q:
                            partner_nets.add(q)
                mux = False
                for sink in sink_list:
                    if kind(sink[0]) != "logic":
                        continue
                    inputs_of_sink = {n for p, e in cells_by_inst[sink[1]][2].items()
                                      if p not in OUTPUT_PINS for n in nets_of(e)}
                    if inputs_of_sink & partner_nets:
                        mux = True
                cls = "register to mux" if mux else "other"
            groups[cls][module_path(reg)] += 1
        else:
            cls = "other"
            groups[cls][module_path(src[1]) if src else "-"] += 1
        counts[cls] += 1

    if inverters and not counts:
        fail("no inverter was sorted")
    print(f"inverters {inverters}")
    for cls in ("register to register", "register to macro", "register to mux", "port", "other"):
        print(f"  {cls:22s} {counts[cls]}")
    if args.detail:
        for cls in ("register to register", "register to macro", "register to mux", "other"):
            if groups[cls]:
                print(f"{cls}, by driving register (or cell):")
                for name, n in groups[cls].most_common(args.detail):
                    print(f"  {n:6d}  {name}")
    if args.max_inverters is not None and inverters > args.max_inverters:
        print(f"inverter_causes: {inverters} inverters, more than {args.max_inverters}")
        sys.exit(1)


if __name__ == "__main__":
    main()
