"""Summary of a sign-off run from its report.json, for the run records.

Prints the verdict, each check with its status, item count and time, and the
figures that the README's targets table takes. The record files
runs/release/*_summary.txt are written by this script.
Usage: signoff_summary.py REPORT.json
"""
import json
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns",
    "setup_slack_func_slow_1p08V_125C_ns", "hold_slack_func_slow_1p08V_125C_ns",
    "setup_slack_func_typ_1p20V_25C_ns", "hold_slack_func_typ_1p20V_25C_ns",
    "setup_slack_func_fast_1p32V_m40C_ns", "hold_slack_func_fast_1p32V_m40C_ns",
    "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_slow_1p08V_125C_ns",
    "setup_slack_shift_typ_1p20V_25C_ns", "hold_slack_shift_typ_1p20V_25C_ns",
    "setup_slack_shift_fast_1p32V_m40C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_skew_ns", "port_skew_ns", "clock_slew_ps", "power_mw", "clock_power_mw",
    "macro_power_mw", "ir_drop_pct", "placed_cells", "cell_area_um2", "utilisation_pct",
    "wire_length_um", "router_violations", "synth_cells", "logic_cells",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "bench_profile_cycles", "bench_result_latency",
]


def main():
    report = json.load(open(sys.argv[1]))
    checks = report.get("checks")
    if not checks:
        sys.exit(f"signoff_summary: no checks in {sys.argv[1]}")
    print(f"signoff {report['version']}: {report['name']} verdict {report['verdict']}"
          f"{' (--release)' if report.get('release') else ''}")
    if report.get("not_run"):
        print(f"not run: {', '.join(report['not_run'])}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            print(f"  {name} = {value:.4g}" if isinstance(value, float) else f"  {name} = {value}")


if __name__ == "__main__":
    main()
