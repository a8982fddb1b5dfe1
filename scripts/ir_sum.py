#!/usr/bin/env python3
# Summed static drop of lane and top

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DROP = re.compile(r"^\s*([-+0-9.eE]+) %\s*\(at most [^)]*\),\s*([-+0-9.eE]+) mV")


class CheckError(Exception):
    pass


# Read the worst drop of each supply net from one level's sign-off report
def level_drops(path, level):
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report of {level}: {path}")
    with open(path) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise CheckError(f"{path} is the report of {report.get('name')!r}, not of {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise CheckError(f"{path} has no ir check; run sign-off on {level} with it")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise CheckError(f"{level} {item['name']} has no drop figure: {item.get('text', '')!r}")
        drops[net] = (float(found.group(1)), float(found.group(2)), item["status"])
    if not drops:
        raise CheckError(f"{path} gives no drop of any supply net (ir check {ir.get('status')})")

    # The check's own figure is the worst net, so it must equal the largest item
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise CheckError(f"{path} has no figure ir_drop_pct")
    worst = max(share for share, _, _ in drops.values())
    if abs(worst - figure) > 1e-3 * max(1.0, figure):
        raise CheckError(f"{path}: ir_drop_pct {figure:.5g} differs from the worst net {worst:.5g}")
    return report.get("verdict"), drops


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of rpe_lane and rpe_top per rail")
    parser.add_argument("--lane-report", default=os.path.join(ROOT, "build", "signoff", "rpe_lane", "report.json"))
    parser.add_argument("--top-report", default=os.path.join(ROOT, "build", "signoff", "rpe_top", "report.json"))
    parser.add_argument("--limit", type=float, default=3.0, help="summed drop per rail in percent of the supply")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    levels = {}
    for level, path in (("rpe_lane", options.lane_report), ("rpe_top", options.top_report)):
        print(f"reading {path}")
        verdict, drops = level_drops(path, level)
        print(f"{level}: verdict {verdict}, nets {', '.join(sorted(drops))}")
        levels[level] = drops

    # Add the levels rail by rail
    failed = False
    print()
    print(f"{'rail':<8}{'rpe_lane %':>12}{'rpe_top %':>12}{'sum %':>10}{'sum mV':>10}{'limit %':>10}  result")
    for rail in options.rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            print(f"{rail:<8}no drop reported by {', '.join(missing)}")
            failed = True
            continue
        lane_share, lane_mv, _ = levels["rpe_lane"][rail]
        top_share, top_mv, _ = levels["rpe_top"][rail]
        total = lane_share + top_share
        result = "pass" if total <= options.limit else "FAIL"
        failed |= result != "pass"
        print(f"{rail:<8}{lane_share:>12.3f}{top_share:>12.3f}{total:>10.3f}{lane_mv + top_mv:>10.2f}"
              f"{options.limit:>10.2f}  {result}")

    # Name each level's own misses, which its sign-off also reports
    for level, drops in levels.items():
        for net, (share, _, status) in sorted(drops.items()):
            if status != "pass":
                print(f"note: {level} drop/{net} {share:.3f}% fails the level's own limit")

    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("IR SUM FAIL")
        sys.exit(1)
