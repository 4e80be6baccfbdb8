#!/usr/bin/env python3
import argparse
import json

from own_report import CannotRun, named_paths, need_file, run


# The level's worst static drop, with the check's own lines for each rail.
def worst_drop(level, path):
    try:
        report = json.load(open(need_file(path, f"sign-off report of {level}")))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise CannotRun(f"{path}: no checks")
    ir = report["checks"].get("ir")
    if not isinstance(ir, dict):
        raise CannotRun(f"{path}: no ir check, so the drop was not analysed")
    if ir.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path}: the ir check ended as '{ir.get('status')}'")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"{path}: no figure ir_drop_pct")
    rails = [f"{item.get('name')} {item.get('text')}" for item in ir.get("items", []) if str(item.get("name")).startswith("drop/")]
    if not rails:
        raise CannotRun(f"{path}: the ir check lists no rail")
    return float(figure), rails


def check(results, arguments):
    reports = named_paths(arguments.report, "--report")
    if len(reports) < 2:
        raise CannotRun(f"{len(reports)} level given, where the drops of two levels add")
    total = 0.0
    for level, path in reports.items():
        drop, rails = worst_drop(level, path)
        total += drop
        results.info(f"{level}: worst {drop:.3f} % ({path}); " + "; ".join(rails))
    levels = " + ".join(reports)
    results.line(total <= arguments.limit_pct, "both levels", f"{levels} = {total:.3f} %",
                 f"at most {arguments.limit_pct:g} % a rail")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the levels added up")
    parser.add_argument("--report", nargs="+", required=True, metavar="LEVEL=report.json")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()
    run("IR drop sum", lambda results: check(results, arguments))


if __name__ == "__main__":
    main()
