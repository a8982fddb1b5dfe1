#!/usr/bin/env python3
# Scan flush through every chain

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_flush_tb.v")

# Clock of every chain at each level
CHAIN_CLOCKS = {
    "rpe_lane": ["clk", "clk"],
    "rpe_top": ["clk"] * 7 + ["ring_clk"],
}

# Cells a chain or a clock may pass through
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")

# Shortest run of matching bits that counts as a measured length
MIN_WINDOW = 128


class Failure(Exception):
    pass


def say(text):
    print("scan_flush: " + text, flush=True)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise Failure("%s failed with status %d, see %s" % (command[0], result.returncode, log))


def need_tool(name):
    if shutil.which(name) is None:
        raise Failure("%s not found on PATH" % name)


def need_file(path):
    if not os.path.isfile(path):
        raise Failure("%s missing" % path)


# Write a database out as a netlist, or take the netlist as it is
def netlist_of(path, out, name):
    need_file(path)
    if not path.endswith(".odb"):
        return path
    need_tool("openroad")
    netlist = os.path.join(out, name + ".v")
    script = os.path.join(out, name + "_write.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(path), netlist))
    say("writing %s from %s" % (netlist, path))
    run(["openroad", "-no_init", "-exit", script], os.path.join(out, name + "_write.log"), 600)
    need_file(netlist)
    return netlist


class Design:
    def __init__(self, modules):
        # Keep the netlist's own modules, not the cells read as black boxes
        self.modules = {name: module for name, module in modules.items()
                        if not int(module.get("attributes", {}).get("blackbox", "0"), 2)}
        self.drivers = {}
        self.shorts = {}
        self.clock_memo = {}
        for name, module in self.modules.items():
            drivers = {}
            shorts = set()
            for port, info in module["ports"].items():
                if info["direction"] == "input":
                    for index, bit in enumerate(info["bits"]):
                        drivers[bit] = ("port", port, index)
            for cell_name, cell in module["cells"].items():
                directions = cell.get("port_directions", {})
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            if bit in drivers:
                                shorts.add(bit)
                            drivers[bit] = ("cell", cell_name, pin, index)
            self.drivers[name] = drivers
            self.shorts[name] = shorts

    def net_name(self, module, bit):
        for name, info in self.modules[module]["netnames"].items():
            if bit in info["bits"]:
                if len(info["bits"]) == 1:
                    return name
                return "%s[%d]" % (name, info["bits"].index(bit) + info.get("offset", 0))
        return str(bit)

    # Walk a chain backwards from a bit to a port of the module. Returns the
    # flops from the port end on, the port and whether the data is inverted.
    def chain_to_port(self, module, bit, path):
        flops = []
        inverted = False
        seen = set()
        cells = self.modules[module]["cells"]
        while True:
            if isinstance(bit, str):
                raise Failure("chain tied to constant %s in %s" % (bit, module))
            if bit in seen:
                raise Failure("chain forms a loop at net %s" % self.net_name(module, bit))
            seen.add(bit)
            if bit in self.shorts[module]:
                raise Failure("net %s in %s has more than one driver" % (self.net_name(module, bit), module))
            driver = self.drivers[module].get(bit)
            if driver is None:
                raise Failure("net %s in %s has no driver" % (self.net_name(module, bit), module))
            if driver[0] == "port":
                flops.reverse()
                return flops, driver[1], driver[2], inverted
            _, cell_name, pin, index = driver
            cell = cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in self.modules:
                # Go through the block's own chain and on from its scan input
                inner_bit = self.modules[kind]["ports"][pin]["bits"][index]
                inner, port, port_index, flip = self.chain_to_port(kind, inner_bit,
                                                                   path + (cell_name,))
                flops.extend(reversed(inner))
                inverted ^= flip
                bit = connections[port][port_index]
            elif "SCD" in connections and pin in ("Q", "Q_N"):
                flops.append((path, module, cell_name))
                inverted ^= pin == "Q_N"
                bit = connections["SCD"][0]
            elif BUFFER.match(kind):
                bit = connections["A"][0]
            elif INVERTER.match(kind):
                inverted = not inverted
                bit = connections["A"][0]
            else:
                raise Failure("chain passes through %s (%s) in %s" % (cell_name, kind, module))

    # Port of the module that a clock pin's net comes from
    def clock_port(self, module, bit):
        key = (module, bit)
        if key in self.clock_memo:
            return self.clock_memo[key]
        port = None
        driver = self.drivers[module].get(bit)
        if driver is not None and driver[0] == "port":
            port = (driver[1], driver[2])
        elif driver is not None:
            cell = self.modules[module]["cells"][driver[1]]
            kind = cell["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                port = self.clock_port(module, cell["connections"]["A"][0])
            elif CLOCK_GATE.match(kind) and driver[2] == "GCLK":
                port = self.clock_port(module, cell["connections"]["CLK"][0])
        self.clock_memo[key] = port
        return port

    # Clock port at the level's boundary for one flop
    def flop_clock(self, top, flop):
        path, module, cell_name = flop
        port = self.clock_port(module, self.modules[module]["cells"][cell_name]["connections"]["CLK"][0])
        for depth in range(len(path) - 1, -1, -1):
            if port is None:
                return None
            parent = top
            for instance in path[:depth]:
                parent = self.modules[parent]["cells"][instance]["type"]
            cell = self.modules[parent]["cells"][path[depth]]
            port = self.clock_port(parent, cell["connections"][port[0]][port[1]])
        return port[0] if port else None

    # Every scan flop below a module
    def scan_flops(self, module, path=()):
        flops = set()
        for cell_name, cell in self.modules[module]["cells"].items():
            if cell["type"] in self.modules:
                flops |= self.scan_flops(cell["type"], path + (cell_name,))
            elif "SCD" in cell["connections"]:
                flops.add((path, module, cell_name))
        return flops


# Smallest delay at which scan_out repeats scan_in, and whether inverted
def measure(inputs, outputs):
    count = len(inputs)
    for delay in range(0, count - MIN_WINDOW + 1):
        window = count - delay
        if outputs[delay:] == inputs[:window]:
            return delay, False
        flipped = inputs[:window].translate(str.maketrans("01", "10"))
        if outputs[delay:] == flipped:
            return delay, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(CHAIN_CLOCKS))
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--lane", help="netlist or database of rpe_lane, needed for rpe_top")
    parser.add_argument("--out", help="work folder, build/scan_flush/LEVEL by default")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_flush", args.level))
    os.makedirs(out, exist_ok=True)
    start = time.time()

    # Check tools and inputs
    for tool in ("yosys", "verilator"):
        need_tool(tool)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(reference, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_lib = os.path.join(reference, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
    sram_models = [os.path.join(reference, "sg13g2_sram", "verilog", name) for name in
                   ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in [BENCH, cell_lib, sram_lib] + sram_models:
        need_file(path)
    netlists = [netlist_of(args.netlist, out, args.level)]
    if args.level == "rpe_top":
        if not args.lane:
            raise Failure("rpe_top needs the lane's netlist (--lane)")
        netlists.append(netlist_of(args.lane, out, "rpe_lane"))

    # Read the netlists with the cells' pin directions
    say("reading %s" % " ".join(netlists))
    design_json = os.path.join(out, "design.json")
    commands = ["read_liberty -lib %s" % cell_lib, "read_liberty -lib %s" % sram_lib]
    commands += ["read_verilog %s" % path for path in netlists]
    commands += ["hierarchy -check -top %s" % args.level, "write_json %s" % design_json]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(out, "read.log"), 900)
    with open(design_json) as handle:
        design = Design(json.load(handle)["modules"])
    top = design.modules[args.level]

    # Trace every chain in the netlist
    clocks = CHAIN_CLOCKS[args.level]
    scan_out_bits = top["ports"].get("scan_out", {}).get("bits", [])
    traced = {}
    problems = {}
    for chain, clock in enumerate(clocks):
        if chain >= len(scan_out_bits):
            problems[chain] = "no scan_out[%d] port" % chain
            continue
        try:
            flops, port, index, inverted = design.chain_to_port(args.level, scan_out_bits[chain], ())
            if (port, index) != ("scan_in", chain):
                raise Failure("chain starts at %s[%d]" % (port, index))
            if inverted:
                raise Failure("chain inverts the data")
            if not flops:
                raise Failure("chain holds no flop")
            roots = sorted({design.flop_clock(args.level, flop) or "an unknown clock" for flop in flops})
            if roots != [clock]:
                raise Failure("chain clocked by %s, not %s alone" % (", ".join(roots), clock))
            traced[chain] = flops
        except Failure as problem:
            problems[chain] = str(problem)
    on_chains = set()
    for flops in traced.values():
        on_chains.update(flops)
    every_flop = design.scan_flops(args.level)
    off_chains = sorted(every_flop - on_chains)
    say("%d scan flops in the netlist, %d on traced chains" % (len(every_flop), len(on_chains)))
    for chain in range(len(clocks)):
        if chain in traced:
            inner = sum(1 for flop in traced[chain] if flop[0])
            say("chain %d traced: %d flops%s" % (chain, len(traced[chain]),
                                                 ", %d of them in lanes" % inner if inner else ""))
        else:
            say("chain %d not traced: %s" % (chain, problems[chain]))

    # Build the bench on the netlists
    cell_models = os.path.join(out, "sg13g2_cells.v")
    say("writing cell models from %s" % os.path.basename(cell_lib))
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (cell_lib, cell_models)],
        os.path.join(out, "cells.log"), 600)
    say("building the bench with verilator")
    defines = ["+define+FUNCTIONAL"]
    if args.level == "rpe_top":
        defines.append("+define+SCAN_TOP")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(args.threads), "--top-module", "scan_flush_tb",
             "--Mdir", os.path.join(out, "obj"), "-o", "scan_flush_sim"] + defines
    build += [BENCH] + netlists + [cell_models] + sram_models
    run(build, os.path.join(out, "build.log"), 3600)

    # Shift about twice the longest chain
    longest = max([len(flops) for flops in traced.values()] + [len(every_flop) // max(len(clocks), 1)])
    cycles = 2 * longest + 2 * MIN_WINDOW
    held = "test_mode and scan_en" if args.level == "rpe_top" else "scan_en"
    say("shifting %d cycles with %s at 1" % (cycles, held))
    sim_log = os.path.join(out, "shift.log")
    run([os.path.join(out, "obj", "scan_flush_sim"), "+cycles=%d" % cycles], sim_log, 1800)
    inputs = [[] for _ in clocks]
    outputs = [[] for _ in clocks]
    with open(sim_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "SHIFT" or not fields[1].isdigit():
                continue
            if len(fields[2]) != len(clocks) or len(fields[3]) != len(clocks):
                raise Failure("unexpected shift line: %s" % line.strip())
            for chain in range(len(clocks)):
                inputs[chain].append(fields[2][-1 - chain])
                outputs[chain].append(fields[3][-1 - chain])
    if len(inputs[0]) != cycles:
        raise Failure("%d of %d shift cycles in %s" % (len(inputs[0]), cycles, sim_log))

    # Compare each chain's measured length with its flops
    failures = 0
    print("%-6s %-9s %9s %9s  %s" % ("chain", "clock", "expected", "measured", "result"))
    for chain, clock in enumerate(clocks):
        delay, inverted = measure("".join(inputs[chain]), "".join(outputs[chain]))
        expected = len(traced[chain]) if chain in traced else None
        measured = "none" if delay is None else str(delay) + (" inv" if inverted else "")
        good = expected is not None and delay == expected and not inverted
        failures += not good
        note = "" if good else "  " + problems.get(chain, "pattern not seen unchanged after %s cycles" % expected)
        print("%-6d %-9s %9s %9s  %s%s" % (chain, clock, expected if expected is not None else "?",
                                           measured, "PASS" if good else "FAIL", note), flush=True)
    if off_chains:
        failures += 1
        names = ", ".join("/".join(flop[0] + (flop[2],)) for flop in off_chains[:5])
        say("FAIL: %d scan flops on no traced chain, for example %s" % (len(off_chains), names))
    say("done in %.0f s" % (time.time() - start))
    return failures == 0


if __name__ == "__main__":
    try:
        passed = main()
    except Failure as problem:
        say(str(problem))
        passed = False
    except SystemExit as done:
        # Usage errors fail like any other
        if done.code:
            print("SCAN FAIL", flush=True)
        raise
    print("SCAN PASS" if passed else "SCAN FAIL", flush=True)
    sys.exit(0 if passed else 1)
