#!/usr/bin/env python3
import argparse
import re

from own_report import CannotRun, named_paths, need_file, run

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


# Cell masters of every instance in a flat structural netlist. Statements end at ';', so an
# instance's connections may span lines.
def cell_counts(path, macros):
    text = open(need_file(path, "netlist")).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise CannotRun(f"{path}: {len(modules)} modules, where a flat netlist has one")
    counts = {"L": 0, "SL": 0, "R": 0, "physical": 0, "macro": 0}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        if words[0] == "module":
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed statement: {' '.join(words)[:120]}")
        master = match.group(1)
        if master in macros:
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif KIT_CELL.match(master):
            counts[KIT_CELL.match(master).group(1)] += 1
        else:
            raise CannotRun(f"{path}: {master} is neither a kit cell nor a listed macro")
    return counts


def check(results, arguments):
    netlists = named_paths(arguments.netlist, "--netlist")
    for level, path in netlists.items():
        counts = cell_counts(path, set(arguments.macro))
        cells = counts["L"] + counts["SL"] + counts["R"]
        if cells == 0:
            raise CannotRun(f"{path}: no standard cell")
        share = 100.0 * counts["SL"] / cells
        results.info(f"{level}: {path}: {counts['L']} LVT, {counts['SL']} SLVT, {counts['R']} RVT; "
                     f"{counts['macro']} macros and {counts['physical']} fill, tap or decap cells not counted")
        results.line(share <= arguments.limit_pct, level, f"SLVT {counts['SL']} of {cells} cells ({share:.2f} %)",
                     f"at most {arguments.limit_pct:g} %")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's final netlist")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--macro", nargs="*", default=[], help="masters that are no standard cells")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()
    run("SLVT share", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
