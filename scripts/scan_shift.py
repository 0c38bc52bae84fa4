#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of the tile or the top
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
TILE = "build/wge_tile"
TOP = "build/wge_top"
TOP_STAGES = ["5_route", "4_eco", "4_cts", "3_place"]


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def chain_positions(listing):
    positions = {}
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                fail(f"{listing}: unreadable line '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            positions.setdefault(chain, []).append(position)
    return positions


def chain_lengths(listing):
    positions = chain_positions(listing)
    lengths = {}
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            fail(f"{listing}: chain {chain} has gaps or repeats in its positions")
        lengths[chain] = len(found)
    return lengths


# Taps, fillers and other cells without a signal pin have no model and are
# left out of the netlist
def export_netlist(database, netlist):
    script = f"""read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
        }}
        if {{!$signals}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""
    if os.path.isfile(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash"], input=script,
                            text=True, capture_output=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"could not write a netlist from {database}")


def top_netlist(folder, out_dir):
    final = os.path.join(folder, "6_final.v")
    if os.path.isfile(final):
        return final, "6_final"
    for stage in TOP_STAGES:
        database = os.path.join(folder, f"{stage}.odb")
        if os.path.isfile(database):
            netlist = os.path.join(out_dir, f"wge_top_{stage}.v")
            export_netlist(database, netlist)
            return netlist, stage
    fail(f"no placed or routed wge_top in {folder} (3_place.odb or later); "
         "1_synth.v cannot serve, because chains 12 to 15 are stitched at placement")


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
# Simulation
# ----------------------------------------------------------------------------

def simulate(level, sources, lengths, out_dir, timeout):
    chains = len(lengths)
    lengths_file = os.path.join(out_dir, "lengths.hex")
    with open(lengths_file, "w") as handle:
        for chain in range(chains):
            handle.write(f"{lengths[chain]:x}\n")

    image = os.path.join(out_dir, "scan_shift.vvp")
    command = ["iverilog", "-g2005", "-o", image, f"-Pscan_shift_tb.CHAINS={chains}"]
    if level == "top":
        command.append("-DWGE_TOP")
    command += sources
    command += [argument for path in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
                for argument in ("-l", path)]
    with open(os.path.join(out_dir, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if compiled.returncode != 0 or not os.path.isfile(image):
        fail(f"iverilog stopped, see {out_dir}/compile.log")

    log_path = os.path.join(out_dir, "simulation.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(["vvp", "-n", image, f"+lengths={lengths_file}"], stdout=log,
                           stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    table = re.search(r"^chain .*?(?=^scan_shift:)", text, re.M | re.S)
    if table:
        print(table.group(0), end="")
    verdict = re.findall(r"^scan_shift: .*$", text, re.M)
    if not verdict:
        fail(f"the simulation gave no verdict, see {log_path}")
    print(verdict[-1])
    return verdict[-1].startswith("scan_shift: PASS")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--netlist", help="netlist of the level, instead of the latest build")
    parser.add_argument("--chains", help="chain listing of the level")
    parser.add_argument("--top-build", default=TOP, help="folder of the top's stages")
    parser.add_argument("--tile-netlist", default=os.path.join(TILE, "6_final.v"))
    parser.add_argument("--tile-chains", default=os.path.join(TILE, "scan_chains.txt"))
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    out_dir = arguments.out or f"build/checks/scan_{arguments.level}"
    os.makedirs(out_dir, exist_ok=True)

    tile_chains = chain_lengths(require(arguments.tile_chains, "tile chain listing"))
    if sorted(tile_chains) != [0, 1, 2, 3]:
        fail(f"{arguments.tile_chains} lists chains {sorted(tile_chains)}, not 0 to 3")

    if arguments.level == "tile":
        netlist = require(arguments.netlist or arguments.tile_netlist, "tile netlist")
        if arguments.chains:
            tile_chains = chain_lengths(require(arguments.chains, "chain listing"))
        lengths = tile_chains
        sources = [netlist]
        print(f"scan_shift: tile netlist {netlist}")
    else:
        tile_netlist = require(arguments.tile_netlist, "tile netlist")
        if arguments.netlist:
            netlist, stage = require(arguments.netlist, "top netlist"), "given"
        else:
            netlist, stage = top_netlist(arguments.top_build, out_dir)
        listing = require(arguments.chains or os.path.join(arguments.top_build, "scan_chains.txt"),
                          "top chain listing")
        # Chains 12 to 15 hold the top's own flops. Chains 0 to 11 list only
        # the top's two stage flops of each tile-row chain, at position 0 and
        # after the tile flops; chain 4r + k runs through tile chain k of the
        # four tiles of row r. Each stage passes QN through an inverter, so
        # the stages add two flops and no inversion, and the parity that the
        # bench expects from the length holds.
        positions = chain_positions(listing)
        if sorted(positions) != list(range(16)):
            fail(f"{listing} lists chains {sorted(positions)}, not 0 to 15")
        lengths = {}
        for chain in range(12, 16):
            if sorted(positions[chain]) != list(range(len(positions[chain]))):
                fail(f"{listing}: chain {chain} has gaps or repeats in its positions")
            lengths[chain] = len(positions[chain])
        for row in range(3):
            for chain in range(4):
                tiles = 4 * tile_chains[chain]
                index = 4 * row + chain
                if sorted(positions[index]) != [0, tiles + 1]:
                    fail(f"{listing}: chain {index} lists positions {sorted(positions[index])}, "
                         f"not the stages at 0 and {tiles + 1}")
                lengths[index] = tiles + 2
        sources = [netlist, tile_netlist] + sorted(glob.glob("models/*.v"))
        print(f"scan_shift: top netlist {netlist} ({stage}), tiles from {tile_netlist}")

    flavours = os.path.join(out_dir, "flavours.v")
    write_flavours(sources, flavours)
    passed = simulate(arguments.level, ["tests/scan_shift_tb.v", flavours] + sources,
                      lengths, out_dir, arguments.timeout)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
