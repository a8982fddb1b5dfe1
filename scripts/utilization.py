#!/usr/bin/env python3
# Starting utilization

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LANE_MODULE = "rpe_lane"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


class CheckError(Exception):
    pass


def level_dir(kind, level, variant):
    return os.path.join(ROOT, "build", "flow", level, kind, "ihp-sg13g2", level, variant)


def need(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def synthesized_netlist(level, variant):
    results = level_dir("results", level, variant)
    for name in ("1_synth.v", "1_2_yosys.v"):
        path = os.path.join(results, name)
        if os.path.isfile(path):
            return path
    raise CheckError(f"no synthesized netlist of {level} (1_synth.v or 1_2_yosys.v) in {results}")


# Read cell areas from a Liberty file
def liberty_areas(path):
    areas = {}
    cell = None
    with open(need(path, "Liberty file")) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    if not areas:
        raise CheckError(f"no cell areas in {path}")
    return areas


# Read a macro's size from its LEF
def lef_size(path, macro):
    inside = False
    with open(need(path, "LEF file")) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise CheckError(f"no SIZE of {macro} in {path}")


def site_size(path):
    inside = False
    with open(need(path, "LEF file")) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["SITE", "CoreSite"]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise CheckError(f"no CoreSite in {path}")


# Count the instances of each master in every module of a netlist
def netlist_modules(path):
    modules = {}
    current = None
    with open(need(path, "netlist")) as text:
        for line in text:
            found = re.match(r"\s*module\s+([\w$]+)", line)
            if found:
                current = modules.setdefault(found.group(1), {})
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                current[found.group(1)] = current.get(found.group(1), 0) + 1
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


# Sum standard-cell area, SRAMs and lanes below a module
def netlist_area(path, top, areas):
    modules = netlist_modules(path)
    if top not in modules:
        raise CheckError(f"module {top} not in {path}")
    totals = {"cell_area": 0.0, "buffer_area": 0.0, "cells": 0, "buffers": 0, "srams": 0, "lanes": 0}

    def add(module, count):
        for master, number in modules[module].items():
            number *= count
            if master == SRAM_MASTER:
                totals["srams"] += number
            elif master == LANE_MODULE and module != LANE_MODULE and LANE_MODULE not in modules:
                totals["lanes"] += number
            elif master in modules:
                add(master, number)
            elif master in areas:
                totals["cell_area"] += areas[master] * number
                totals["cells"] += number
                if master.startswith("sg13g2_buf_"):
                    totals["buffer_area"] += areas[master] * number
                    totals["buffers"] += number
            else:
                raise CheckError(f"{master} in {path} is neither a module nor a Liberty cell")

    add(top, 1)
    return totals


def config_box(path, name):
    with open(need(path, "flow configuration")) as text:
        for line in text:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.+)", line)
            if found:
                values = [float(word) for word in found.group(1).split()]
                if len(values) == 4:
                    return values
    raise CheckError(f"no {name} of four numbers in {path}")


# Report the areas in a placed or routed database
DATABASE_SCRIPT = r"""
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "FIGURE core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]"
set cell_area 0.0
set cells 0
set srams 0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $sram} {
    incr srams
    continue
  }
  if {$name eq $lane} {
    incr lanes
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts "FIGURE cell_area $cell_area"
puts "FIGURE cells $cells"
puts "FIGURE srams $srams"
puts "FIGURE lanes $lanes"
"""


def database_area(odb):
    script = f"set odb {{{odb}}}\nset sram {SRAM_MASTER}\nset lane {LANE_MODULE}\n" + DATABASE_SCRIPT
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script_path],
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad on {odb}: {error}")
    finally:
        os.unlink(script_path)
    figures = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    wanted = {"core_area", "cell_area", "cells", "srams", "lanes"}
    if run.returncode != 0 or not wanted <= figures.keys():
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise CheckError(f"openroad could not read {odb}:\n{tail}")
    return figures


def latest_database(level, variant):
    results = level_dir("results", level, variant)
    for stage in ("6_final", "5_1_grt", "4_cts", "3_place"):
        path = os.path.join(results, stage + ".odb")
        if os.path.isfile(path):
            return path
    return None


def grid_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of rpe_top with both lanes and ten SRAMs")
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", "base"))
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-config", default=os.path.join(ROOT, "flow", "rpe_top", "config.mk"))
    parser.add_argument("--liberty", default=os.path.join(PLATFORM_DIR, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-odb")
    parser.add_argument("--no-layout", action="store_true", help="skip the report from the databases")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--derive", action="store_true", help="print the outline for the target utilization")
    parser.add_argument("--aspect", type=float, default=1.25, help="core width over height")
    parser.add_argument("--margin", type=float, nargs=2, metavar=("X", "Y"),
                        help="core to die margin in um, rounded up to the grid; default: the configuration's")
    options = parser.parse_args()

    # Read the views
    sram_width, sram_height = lef_size(os.path.join(PLATFORM_DIR, "lef", SRAM_MASTER + ".lef"), SRAM_MASTER)
    sram_area = sram_width * sram_height
    site_width, row_height = site_size(os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"))
    print(f"reading {options.liberty}")
    areas = liberty_areas(options.liberty)
    print(f"SRAM {SRAM_MASTER}: {sram_width} x {sram_height} um, {sram_area:.1f} um2")

    # Sum the synthesized netlists
    top_netlist = options.top_netlist or synthesized_netlist("rpe_top", options.variant)
    lane_netlist = options.lane_netlist or synthesized_netlist("rpe_lane", options.variant)
    print(f"reading {top_netlist}")
    top = netlist_area(top_netlist, "rpe_top", areas)
    print(f"reading {lane_netlist}")
    lane = netlist_area(lane_netlist, "rpe_lane", areas)
    if top["lanes"] == 0:
        raise CheckError(f"{top_netlist} holds no {LANE_MODULE} instance")
    lanes = top["lanes"]
    srams = top["srams"] + lanes * lane["srams"]
    sram_total = srams * sram_area
    cells_with_buffers = top["cell_area"] + lanes * lane["cell_area"]
    cells = cells_with_buffers - top["buffer_area"] - lanes * lane["buffer_area"]

    print()
    print(f"{'synthesized':<28}{'cells':>9}{'cell area um2':>15}{'buffers':>9}{'buffer area um2':>17}{'SRAMs':>7}")
    print(f"{'rpe_top without lanes':<28}{top['cells']:>9}{top['cell_area']:>15.0f}"
          f"{top['buffers']:>9}{top['buffer_area']:>17.0f}{top['srams']:>7}")
    print(f"{'rpe_lane, each of ' + str(lanes):<28}{lane['cells']:>9}{lane['cell_area']:>15.0f}"
          f"{lane['buffers']:>9}{lane['buffer_area']:>17.0f}{lane['srams']:>7}")
    print(f"SRAMs: {srams}, {sram_total:.0f} um2")
    print()

    # The flow removes every buffer of the synthesized netlist at the
    # floorplan (REMOVE_ABC_BUFFERS), so the starting figure leaves them out.
    start_area = cells + sram_total
    print(f"standard cells {cells:.0f} um2 without synthesis buffers ({cells_with_buffers:.0f} um2 with them)")
    print(f"standard cells and SRAMs {start_area:.0f} um2")

    if options.derive:
        derive(options, start_area, site_width, row_height)
        return 0

    # Hold the starting figure against the configured core
    core = config_box(options.top_config, "CORE_AREA")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * start_area / core_area
    with_buffers = 100.0 * (cells_with_buffers + sram_total) / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2, from {options.top_config}")
    print(f"starting utilization {start:.1f}% ({with_buffers:.1f}% with synthesis buffers)")

    # Report the placed or routed databases
    if not options.no_layout:
        top_odb = options.top_odb or latest_database("rpe_top", options.variant)
        lane_odb = options.lane_odb or latest_database("rpe_lane", options.variant)
        if top_odb and lane_odb:
            print(f"reading {top_odb}")
            top_layout = database_area(need(top_odb, "database"))
            print(f"reading {lane_odb}")
            lane_layout = database_area(need(lane_odb, "database"))
            layout_srams = top_layout["srams"] + top_layout["lanes"] * lane_layout["srams"]
            layout_area = (top_layout["cell_area"] + top_layout["lanes"] * lane_layout["cell_area"]
                           + layout_srams * sram_area)
            print(f"layout: rpe_top {top_layout['cells']:.0f} cells {top_layout['cell_area']:.0f} um2, "
                  f"rpe_lane {lane_layout['cells']:.0f} cells {lane_layout['cell_area']:.0f} um2, "
                  f"{layout_srams:.0f} SRAMs, core {top_layout['core_area']:.0f} um2")
            print(f"layout utilization {100.0 * layout_area / top_layout['core_area']:.1f}% (report only)")
        else:
            print("layout utilization not measured: a level has no placed database")

    low = options.target - options.tolerance
    high = options.target + options.tolerance
    if low <= start <= high:
        print(f"starting utilization {start:.1f}% within {low:.1f}% to {high:.1f}%")
        print("UTILIZATION PASS")
        return 0
    print(f"starting utilization {start:.1f}% outside {low:.1f}% to {high:.1f}%")
    print("UTILIZATION FAIL")
    return 1


# Print the core and die for the target utilization and aspect ratio
def derive(options, start_area, site_width, row_height):
    core_area = start_area / (options.target / 100.0)
    height = math.sqrt(core_area / options.aspect)
    width = height * options.aspect
    core_width = grid_up(width, site_width)
    core_height = grid_up(height, row_height)
    print()
    print(f"target {options.target:.1f}% at {options.aspect}:1 gives {width:.2f} x {height:.2f} um")
    print(f"core on the grid: {core_width:.2f} x {core_height:.2f} um "
          f"({round(core_width / site_width)} sites, {round(core_height / row_height)} rows), "
          f"{core_width / core_height:.3f}:1, utilization {100.0 * start_area / (core_width * core_height):.2f}%")

    # Keep the margins on the site and row grid
    if options.margin:
        margin_x = grid_up(options.margin[0], site_width)
        margin_y = grid_up(options.margin[1], row_height)
        source = "given"
    else:
        die = config_box(options.top_config, "DIE_AREA")
        core = config_box(options.top_config, "CORE_AREA")
        margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        print("margins of {}: west {:.2f}, south {:.2f}, east {:.2f}, north {:.2f} um".format(
            options.top_config, *margins))
        if abs(margins[0] - margins[2]) > 1e-6 or abs(margins[1] - margins[3]) > 1e-6:
            raise CheckError("the configured margins differ between opposite sides")
        margin_x, margin_y = margins[0], margins[1]
        source = "configured"
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    print(f"{source} margins {margin_x:.2f} um east and west, {margin_y:.2f} um north and south")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.3f}:1")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + core_width:.2f} {margin_y + core_height:.2f}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("UTILIZATION FAIL")
        sys.exit(1)
