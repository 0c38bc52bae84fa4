#!/usr/bin/env python3
# ============================================================================
# sram_scan.py  SRAM enables and contents through scan, gate level
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME  = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
TILE       = "build/wge_tile"
ECO        = "build/wge_top_eco"

TESTS = ["shift", "retention", "boundary"]

# Macro instances in the order of the benches' ce_in vector
MACROS = ["u_linebuf0.u_macro", "u_linebuf1.u_macro",
          "u_store0.u_macro", "u_store1.u_macro", "u_store2.u_macro"]

TOP_CHAINS   = range(12, 16)
TILE_CHAINS  = 4
TILE_ROWS    = 3
TILE_COLUMNS = 4

# Roles of the probed flops, as numbered in the benches
ENABLE, FIRST_STAGE, SECOND_STAGE, REGION, TILE_REGION = range(5)
ROLE_NAMES = ["enable", "sync stage 1", "sync stage 2", "regional copy", "tile copy"]

test_name = "sram"


def fail(message):
    print(f"{test_name}: FAIL, {message}")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# ----------------------------------------------------------------------------
# Chain listings
# ----------------------------------------------------------------------------

def read_listing(listing):
    positions = {}
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                fail(f"{listing}: unreadable line '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            name = fields[2].replace("\\", "")
            positions.setdefault(chain, {})[position] = name
    return positions


def check_dense(listing, chain, found):
    if sorted(found) != list(range(len(found))):
        fail(f"{listing}: chain {chain} has gaps or repeats in its positions")


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

class Netlist:
    """Cells, pins and net drivers of one flat netlist."""

    INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    PIN      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    OUTPUTS  = ("Y", "QN", "Q", "GCLK", "CON", "SN")

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells   = {}
        self.drivers = {}
        for match in self.INSTANCE.finditer(text):
            cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in self.PIN.findall(body)}
            self.cells[name.lstrip("\\")] = (cell, pins)
            for pin, net in pins.items():
                if pin in self.OUTPUTS and net:
                    self.drivers[net] = (name.lstrip("\\"), pin)

    @staticmethod
    def is_flop(cell):
        return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))

    # Walks back from a net through buffers, inverters and AND/OR gates to
    # the flops and ports behind it. A flop's QN counts as an inversion, so
    # the count gives the stored value against the net's value.
    def sources(self, net, inversions=0, depth=0):
        if depth > 40:
            return []
        if net not in self.drivers:
            return [("port", net.lstrip("\\"), inversions)]
        name, pin = self.drivers[net]
        cell, pins = self.cells[name]
        kind = cell.split("_ASAP7")[0]
        if self.is_flop(cell):
            return [("flop", name, inversions + (pin == "QN"))]
        if kind.startswith(("BUF", "HB")):
            return self.sources(pins["A"], inversions, depth + 1)
        if kind.startswith("INV"):
            return self.sources(pins["A"], inversions + 1, depth + 1)
        if kind.startswith(("AND", "OR", "NAND", "NOR")):
            flip = 1 if kind.startswith(("NAND", "NOR")) else 0
            found = []
            for input_pin, input_net in pins.items():
                if input_pin != "Y":
                    found += self.sources(input_net, inversions + flip, depth + 1)
            return found
        return [("cell", name, inversions)]

    def flops(self):
        return [name for name, (cell, _) in self.cells.items() if self.is_flop(cell)]


# ----------------------------------------------------------------------------
# Enable and reset flops
# ----------------------------------------------------------------------------

# Each macro's ce_in must trace to one flop, and to nothing but that flop and
# scan_en. The stored value that keeps ce_in low follows from the inversions.
def enable_flops(netlist):
    found = []
    for macro in MACROS:
        if macro not in netlist.cells:
            fail(f"no macro instance {macro} in the netlist")
        cell, pins = netlist.cells[macro]
        sources = netlist.sources(pins["ce_in"])
        flops = [source for source in sources if source[0] == "flop"]
        others = [source for source in sources if source[0] != "flop" and source[1] != "scan_en"]
        if len(flops) != 1 or others:
            fail(f"ce_in of {macro} does not come from one flop: {sources}")
        _, flop, inversions = flops[0]
        found.append((flop, ENABLE, inversions % 2, macro))
    return found


def stage_input(netlist, flop):
    cell, pins = netlist.cells[flop]
    return netlist.sources(pins["D"])


# Synchronizer first stages sample a reset port (or the AND of both); second
# stages and regional copies take the stage before through buffers and
# inverters only. The stored value in reset is derived along the way, and so
# is whether the flop follows rst_n.
def reset_flops(netlist, ports):
    found  = []
    state  = {}
    follow = {}
    pure   = {}
    for flop in netlist.flops():
        sources = stage_input(netlist, flop)
        if sources and all(source[0] == "port" and source[1] in ports for source in sources):
            if len({source[2] % 2 for source in sources}) != 1:
                fail(f"{flop} mixes polarities of the reset ports")
            state[flop]  = sources[0][2] % 2
            follow[flop] = any(source[1] == "rst_n" for source in sources)
            found.append((flop, FIRST_STAGE, state[flop], follow[flop]))
        elif len(sources) == 1 and sources[0][0] == "flop":
            pure[flop] = sources[0]
    for role in (SECOND_STAGE, REGION):
        stage = {}
        for flop, (_, source, inversions) in pure.items():
            if source in state and flop not in state:
                stage[flop] = ((state[source] + inversions) % 2, follow[source])
        for flop, (value, follows) in sorted(stage.items()):
            state[flop]  = value
            follow[flop] = follows
            found.append((flop, role, value, follows))
    return found


# A tile's own reset register takes the tile's rst_n port through buffers
# and inverters
def tile_reset_flops(netlist):
    found = []
    for flop in netlist.flops():
        sources = stage_input(netlist, flop)
        if len(sources) == 1 and sources[0][0] == "port" and sources[0][1] == "rst_n":
            found.append((flop, TILE_REGION, sources[0][2] % 2, True))
    return found


# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

class Chains:
    """Lengths of the top's sixteen chains and where a flop sits in them."""

    def __init__(self, top_listing, tile_listing):
        top  = read_listing(top_listing)
        tile = read_listing(tile_listing)
        if sorted(top) != list(range(16)):
            fail(f"{top_listing} lists chains {sorted(top)}, not 0 to 15")
        if sorted(tile) != list(range(TILE_CHAINS)):
            fail(f"{tile_listing} lists chains {sorted(tile)}, not 0 to 3")
        self.tile_length = {}
        for chain, found in tile.items():
            check_dense(tile_listing, chain, found)
            self.tile_length[chain] = len(found)
        self.length = {}
        self.where  = {}
        for chain in TOP_CHAINS:
            check_dense(top_listing, chain, top[chain])
            self.length[chain] = len(top[chain])
            for position, name in top[chain].items():
                self.where[name] = (chain, position)
        for row in range(TILE_ROWS):
            for chain in range(TILE_CHAINS):
                index = TILE_CHAINS * row + chain
                tiles = TILE_COLUMNS * self.tile_length[chain]
                if sorted(top[index]) != [0, tiles + 1]:
                    fail(f"{top_listing}: chain {index} lists positions {sorted(top[index])}, "
                         f"not the stages at 0 and {tiles + 1}")
                self.length[index] = tiles + 2
        self.tile_where = {}
        for chain, found in tile.items():
            for position, name in found.items():
                self.tile_where[name] = (chain, position)
        self.longest = max(self.length.values())

    def place(self, name, tile=None):
        if tile is None:
            if name not in self.where:
                fail(f"{name} is not in a chain of the top listing")
            return self.where[name]
        if name not in self.tile_where:
            fail(f"{name} is not in a chain of the tile listing")
        row, column = tile
        chain, position = self.tile_where[name]
        return TILE_CHAINS * row + chain, 1 + column * self.tile_length[chain] + position

    # Every link of chains 12 to 15 inverts. In a tile-row chain the first
    # stage passes its bit on through an inverter, so the stored values from
    # position 1 on alternate from there.
    @staticmethod
    def inversions(chain, position):
        if chain in TOP_CHAINS:
            return position % 2
        return 0 if position == 0 else (position - 1) % 2

    # Scan-in bits, cycle by cycle, that leave each pinned flop at its stored
    # value after `cycles` shift edges. Unpinned flops get random bits.
    def vectors(self, pins, cycles, generator):
        bits = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(16)]
        for (chain, position), value in pins.items():
            if position >= self.length[chain]:
                fail(f"chain {chain} has no position {position}")
            bits[chain][cycles - 1 - position] = value ^ self.inversions(chain, position)
        return ["%04x" % sum(bits[chain][cycle] << chain for chain in range(16))
                for cycle in range(cycles)]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. Every other flavour gets a wrapper module
# around its RVT twin, written into the run folder.
def kit_ports():
    ports = {}
    for path in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S):
            declared = []
            for direction in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                declared += [(direction.group(1), name.strip()) for name in direction.group(2).split(",")]
            ports[match.group(1)] = declared
    return ports


def write_flavours(netlists, path):
    ports = kit_ports()
    if not ports:
        fail(f"no kit cell models under {KIT_MODELS}")
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    missing = []
    with open(path, "w") as handle:
        for cell in sorted(used):
            if cell in ports:
                continue
            twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
            if twin not in ports:
                missing.append(cell)
                continue
            names = [name for _, name in ports[twin]]
            handle.write(f"module {cell} ({', '.join(names)});\n")
            for direction, name in ports[twin]:
                handle.write(f"    {direction} {name};\n")
            connections = ", ".join(f".{name}({name})" for name in names)
            handle.write(f"    {twin} twin ({connections});\nendmodule\n\n")
    if missing:
        fail(f"no kit model for {', '.join(missing[:5])}")


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def write_targets(targets, path):
    with open(path, "w") as handle:
        handle.write(f"localparam TARGETS = {len(targets)};\n\n")
        handle.write("wire [TARGETS-1:0] target_qn;\n")
        handle.write("reg  [2:0]         target_role  [0:TARGETS-1];\n")
        handle.write("reg                target_reset [0:TARGETS-1];\n")
        handle.write("reg                target_ring  [0:TARGETS-1];\n")
        handle.write("reg                target_core  [0:TARGETS-1];\n\n")
        for index, target in enumerate(targets):
            path_name = escaped(target["name"])
            if target["tile"] is not None:
                row, column = target["tile"]
                path_name = f"u_tile_r{row}_c{column}.{path_name}"
            handle.write(f"assign target_qn[{index}] = dut.{path_name}.QN;\n")
        handle.write("\ninitial begin\n")
        for index, target in enumerate(targets):
            handle.write(f"    target_role[{index}] = {target['role']}; "
                         f"target_reset[{index}] = 1'b{target['reset']}; "
                         f"target_ring[{index}] = 1'b{int(target['chain'] == 15)}; "
                         f"target_core[{index}] = 1'b{int(target['core'])};\n")
        handle.write("end\n\n")
        handle.write("function [8*64:1] target_name;\n    input integer index;\n    begin\n")
        handle.write("        case (index)\n")
        for index, target in enumerate(targets):
            label = target["name"] if target["tile"] is None else \
                "u_tile_r%d_c%d.%s" % (target["tile"] + (target["name"],))
            handle.write(f"            {index}: target_name = \"{label[:64]}\";\n")
        handle.write("            default: target_name = \"?\";\n        endcase\n    end\nendfunction\n")


# Loads for each test: (pins of enables, pins of resets, extra pins before
# the last edge)
# Pinned stored values of each load. A retention run makes two loads that
# a capture follows and a last load; a boundary run makes the last load only.
# With break_enables the last load leaves the enables in the access state,
# against the pattern rules, to show that the checks see it.
def plan_loads(test, targets, chains, break_enables=False):
    enables = {(t["chain"], t["position"]): t["reset"] for t in targets if t["role"] == ENABLE}
    resets  = {(t["chain"], t["position"]): t["reset"] for t in targets if t["role"] != ENABLE}
    if test == "shift":
        return [{}]
    last = {**enables, **resets}
    if break_enables:
        last.update({key: 1 - value for key, value in enables.items()})
    if test == "retention":
        return [dict(enables), dict(enables), last]

    # Each enable flop's successor is loaded so that the enable held the
    # access state just before the last shift edge
    for target in targets:
        if target["role"] != ENABLE:
            continue
        chain, position = target["chain"], target["position"]
        after = (chain, position + 1)
        if after in last or position + 1 >= chains.length[chain]:
            fail(f"cannot load the flop after {target['name']} in chain {chain}")
        access = 1 - target["reset"]
        last[after] = access ^ Chains.inversions(chain, position) ^ Chains.inversions(chain, position + 1)
    return [last]


# Two bits a flop: whether the load pins it, then its stored value
def expectations(targets, pins):
    lines = []
    for target in targets:
        key = (target["chain"], target["position"])
        lines.append(f"1{pins[key]}" if key in pins else "00")
    return lines


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Verilator takes neither the kit's table primitives nor its timing checks.
# The two sequential cells in use get function models of their own, and
# every other cell is the kit's model without its specify block.
SEQUENTIAL_MODELS = {
    "SDFHx1_ASAP7_75t_R": """module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
""",
    "ICGx1_ASAP7_75t_R": """module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;
endmodule
""",
}


def write_function_models(netlists, path):
    bodies = {}
    for kit_file in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v"))):
        with open(kit_file) as handle:
            for match in re.finditer(r"module\s+(\w+)\s*\(.*?endmodule", handle.read(), re.S):
                bodies[match.group(1)] = match.group(0)
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    twins = sorted({re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell) for cell in used})
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for cell in twins:
            if cell in SEQUENTIAL_MODELS:
                handle.write(SEQUENTIAL_MODELS[cell] + "\n")
            elif cell not in bodies:
                fail(f"no kit model for {cell}")
            elif "altos_" in bodies[cell]:
                fail(f"{cell} needs a function model for Verilator")
            else:
                handle.write(re.sub(r"specify.*?endspecify", "", bodies[cell], flags=re.S) + "\n\n")


def run_logged(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{what} ran past {timeout} s, see {log_path}")


def simulate(test, simulator, sources, out_dir, plusargs, timeout):
    bench = f"tests/sram_{test}_tb.v"
    started = time.time()
    if simulator == "icarus":
        image = os.path.join(out_dir, f"sram_{test}.vvp")
        command = ["iverilog", "-g2005", "-o", image, "-I", out_dir, "-I", "tests", bench] + sources
        command += [argument for path in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
                    for argument in ("-l", path)]
        run_command = ["vvp", "-n", image]
    else:
        objects = os.path.join(out_dir, "obj")
        image = os.path.join(objects, f"sram_{test}")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
                   "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-j", "4",
                   "--top-module", f"sram_{test}_tb", "-I" + out_dir, "-Itests", "--Mdir", objects,
                   "-o", f"sram_{test}", bench] + sources
        run_command = [image]
    status = run_logged(command, os.path.join(out_dir, "compile.log"), timeout, simulator)
    if status != 0 or not os.path.isfile(image):
        fail(f"{simulator} stopped, see {out_dir}/compile.log")

    log_path = os.path.join(out_dir, "simulation.log")
    run_logged(run_command + plusargs, log_path, timeout, "the simulation")
    elapsed = time.time() - started
    with open(log_path) as handle:
        text = handle.read()
    report = re.search(r"^== report.*?(?=^sram_\w+: )", text, re.M | re.S)
    if report:
        print(report.group(0), end="")
    verdicts = re.findall(rf"^sram_{test}: .*$", text, re.M)
    if not verdicts:
        fail(f"the simulation gave no verdict, see {log_path}")
    print(f"{test_name}: {simulator}, run time {elapsed:.0f} s")
    print(verdicts[-1])
    return verdicts[-1].startswith(f"sram_{test}: PASS")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global test_name
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=TESTS)
    parser.add_argument("--netlist", default=os.path.join(ECO, "6_final.v"), help="routed top netlist")
    parser.add_argument("--chains", help="top chain listing, by default the one beside the netlist")
    parser.add_argument("--tile-netlist", default=os.path.join(TILE, "6_final.v"))
    parser.add_argument("--tile-chains", default=os.path.join(TILE, "scan_chains.txt"))
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--seed", type=int, default=1606)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs four-state, but a load of random data takes it some 40 minutes")
    parser.add_argument("--break-enables", action="store_true",
                        help="leave the enables active in the last load, which must fail")
    arguments = parser.parse_args()
    test_name = f"sram_{arguments.test}"

    netlist_path = require(arguments.netlist, "top netlist")
    tile_path    = require(arguments.tile_netlist, "tile netlist")
    listing = arguments.chains or os.path.join(os.path.dirname(arguments.netlist), "scan_chains.txt")
    chains = Chains(require(listing, "top chain listing"),
                    require(arguments.tile_chains, "tile chain listing"))
    models = sorted(glob.glob("models/*.v"))
    if len(models) < 2:
        fail("the SRAM models under models/ are missing")
    require(f"tests/sram_{arguments.test}_tb.v", "bench")
    out_dir = arguments.out or f"build/checks/sram_{arguments.test}"
    os.makedirs(out_dir, exist_ok=True)
    print(f"{test_name}: top netlist {netlist_path}, tiles from {tile_path}")

    # Flops to hold and to probe
    top  = Netlist(netlist_path)
    tile = Netlist(tile_path)
    targets = []
    for name, role, reset, macro in enable_flops(top):
        chain, position = chains.place(name)
        targets.append(dict(name=name, role=role, reset=reset, tile=None, chain=chain,
                            position=position, note=f"{macro} ce_in", core=False))
    for name, role, reset, follows in reset_flops(top, {"rst_n", "ring_rst_n"}):
        chain, position = chains.place(name)
        targets.append(dict(name=name, role=role, reset=reset, tile=None, chain=chain,
                            position=position, note="" if follows else "ring_rst_n only",
                            core=follows))
    tile_flops = tile_reset_flops(tile)
    for row in range(TILE_ROWS):
        for column in range(TILE_COLUMNS):
            for name, role, reset, _ in tile_flops:
                chain, position = chains.place(name, (row, column))
                targets.append(dict(name=name, role=role, reset=reset, tile=(row, column),
                                    chain=chain, position=position, note="", core=True))
    counts = [sum(1 for t in targets if t["role"] == role) for role in range(5)]
    if counts[ENABLE] != 5 or counts[FIRST_STAGE] == 0 or counts[REGION] == 0 \
            or counts[TILE_REGION] != TILE_ROWS * TILE_COLUMNS:
        fail(f"unexpected flops found: {dict(zip(ROLE_NAMES, counts))}")

    print(f"{'role':<14} {'chain':>5} {'position':>8} {'reset':>5}  flop")
    for target in targets:
        label = target["name"] if target["tile"] is None else \
            "u_tile_r%d_c%d/%s" % (target["tile"] + (target["name"],))
        note = f"  ({target['note']})" if target["note"] else ""
        print(f"{ROLE_NAMES[target['role']]:<14} {target['chain']:>5} {target['position']:>8} "
              f"{target['reset']:>5}  {label}{note}")
    write_targets(targets, os.path.join(out_dir, "sram_targets.vh"))

    # Scan data
    generator = random.Random(arguments.seed)
    cycles = chains.longest + (64 if arguments.test == "shift" else 0)
    vectors, expected = [], []
    loads = plan_loads(arguments.test, targets, chains, arguments.break_enables)
    for pins in loads:
        vectors += chains.vectors(pins, cycles, generator)
        expected += expectations(targets, pins)
    vector_file   = os.path.join(out_dir, "loads.hex")
    expected_file = os.path.join(out_dir, "expected.bin")
    lengths_file  = os.path.join(out_dir, "lengths.hex")
    with open(vector_file, "w") as handle:
        handle.write("\n".join(vectors) + "\n")
    with open(expected_file, "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(lengths_file, "w") as handle:
        handle.write("".join(f"{chains.length[chain]:x}\n" for chain in range(16)))

    simulator = arguments.simulator
    for tool in (["verilator"] if simulator == "verilator" else ["iverilog", "vvp"]):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    flavours = os.path.join(out_dir, "flavours.v")
    sources = [netlist_path, tile_path] + models
    write_flavours(sources, flavours)
    if simulator == "verilator":
        cells = os.path.join(out_dir, "cells.v")
        write_function_models(sources, cells)
        sources = sources + [cells]
    plusargs = [f"+loads={vector_file}", f"+expected={expected_file}", f"+lengths={lengths_file}",
                f"+cycles={cycles}", f"+load_count={len(loads)}"]
    passed = simulate(arguments.test, simulator, [flavours] + sources, out_dir, plusargs, arguments.timeout)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
