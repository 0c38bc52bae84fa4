#!/usr/bin/env python3
# ============================================================================
# shift_power.py  Scan shift power and static IR drop at TT
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import KIT_MODELS, chain_lengths, chain_positions, write_flavours  # noqa: E402

FLOW_HOME      = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIB        = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
OUT            = "build/shift_power"
TILE           = "build/wge_tile"
RELEASE_TOP    = "build/wge_top"
ECO_TOP        = "build/wge_top_eco"
SRAMS          = ["fakeram7_256x32", "fakeram_256x64"]
LIMITS         = "signoff/wge_top.limits.toml"
PERIOD_NS      = 10.0
TILE_WINDOW    = 1000
TOP_WINDOW     = 500
TILE_AGREEMENT = 0.10
THREADS        = 2


def fail(message):
    print(f"shift_power: FAIL, {message}")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


def run_logged(command, log_path, timeout, env=None):
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode, time.time() - started


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def cell_libraries():
    libraries = []
    for vt in ("RVT", "LVT"):
        for group in ("AO_%_211120", "INVBUF_%_220122", "OA_%_211120", "SIMPLE_%_211120"):
            name = group.replace("%", f"{vt}_TT_nldm")
            libraries.append(os.path.join(KIT_LIB, f"asap7sc7p5t_{name}.lib.gz"))
        libraries.append(os.path.join(KIT_LIB, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"))
    for path in libraries:
        require(path, "TT library")
    return libraries


def supply_volts():
    path = os.path.join(KIT_LIB, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    with open(require(path, "TT library")) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{path} states no nom_voltage")


def sram_adders():
    with open(require(LIMITS, "top limits"), "rb") as handle:
        limits = tomllib.load(handle)
    adders = limits.get("power", {}).get("macro_mw", {})
    missing = [name for name in SRAMS if name not in adders]
    if missing:
        fail(f"{LIMITS} gives no power.macro_mw for {', '.join(missing)}")
    return {name: float(adders[name]) for name in SRAMS}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(level, sources, chains, warm_up, window, run_dir, dump_tile=False):
    vcd = os.path.join(run_dir, "shift.vcd")
    image = os.path.join(run_dir, "shift_power.vvp")
    flavours = os.path.join(run_dir, "flavours.v")
    write_flavours(sources, flavours)

    command = ["iverilog", "-g2005", "-o", image, f"-Pshift_power_tb.CHAINS={chains}"]
    if level == "top":
        command.append("-DWGE_TOP")
    command += ["tests/shift_power_tb.v", flavours] + sources
    command += [argument for path in sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
                for argument in ("-l", path)]
    status, _ = run_logged(command, os.path.join(run_dir, "compile.log"), 1800)
    if status != 0 or not os.path.isfile(image):
        fail(f"iverilog stopped, see {run_dir}/compile.log")

    if os.path.isfile(vcd):
        os.remove(vcd)
    log_path = os.path.join(run_dir, "simulation.log")
    command = ["vvp", "-n", image, f"+vcd={vcd}", f"+warm_up={warm_up}", f"+window={window}",
               f"+dump_tile={int(dump_tile)}"]
    status, seconds = run_logged(command, log_path, 10800)
    with open(log_path) as handle:
        text = handle.read()
    window_line = re.search(r"^shift_power: window .*$", text, re.M)
    unknown = re.search(r"^shift_power: cycles with an unknown scan_out in the window (\d+)", text, re.M)
    if status != 0 or not window_line or not unknown or not os.path.isfile(vcd):
        fail(f"the shift run gave no window, see {log_path}")
    if int(unknown.group(1)) != 0:
        fail(f"scan_out was unknown in {unknown.group(1)} cycles of the window, see {log_path}")
    print(window_line.group(0))
    print(f"shift_power: {level} shift run {seconds:.0f} s, VCD {os.path.getsize(vcd) / 1e6:.0f} MB")
    return vcd


# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

def analyse(level, database, spef, sdc, vcd, scope, libraries, macro_mw, run_dir, with_ir=True):
    env = dict(os.environ)
    env.update({
        "SHIFT_LEVEL":    level,
        "SHIFT_ODB":      database,
        "SHIFT_SPEF":     spef,
        "SHIFT_SDC":      sdc,
        "SHIFT_VCD":      vcd,
        "SHIFT_SCOPE":    scope,
        "SHIFT_LIBS":     " ".join(libraries),
        "SHIFT_SUPPLY":   f"{supply_volts():.3f}",
        "SHIFT_MACRO_MW": " ".join(f"{name} {value:.6f}" for name, value in macro_mw.items()),
        "SHIFT_OUT":      run_dir,
        "SHIFT_IR":       "1" if with_ir else "0",
    })
    log_path = os.path.join(run_dir, "analysis.log")
    figures_path = os.path.join(run_dir, "figures.txt")
    if os.path.isfile(figures_path):
        os.remove(figures_path)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS),
               "scripts/shift_power.tcl"]
    status, seconds = run_logged(command, log_path, 3600, env)
    figures = read_figures(figures_path)
    done = "ir_done" in figures if with_ir else "total_w" in figures
    if status != 0 or not done:
        fail(f"the analysis stopped, see {log_path}")
    if with_ir:
        figures.update(read_drops(log_path))
    figures["analysis_s"] = seconds
    check_activity(figures, run_dir)
    return figures


def read_figures(path):
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                name, value = line.split()
                figures[name] = float(value)
    return figures


def read_drops(log_path):
    with open(log_path) as handle:
        text = handle.read()
    drops = {}
    for block in re.findall(r"^Net\s*:\s*(\S+)\n(.*?)^#{10,}", text, re.M | re.S):
        net, body = block
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", body)
        total = re.search(r"Total power\s*:\s*(\S+)\s*W", body)
        if worst and total:
            drops[f"drop_{net}_v"] = float(worst.group(1))
            drops[f"grid_{net}_w"] = float(total.group(1))
    for net in ("VDD", "VSS"):
        if f"drop_{net}_v" not in drops:
            fail(f"{log_path} has no IR report for {net}")
    return drops


# Every pin takes its toggles from the run, the clock runs at the shift
# period, and every clock gate passes it
def check_activity(figures, run_dir):
    with open(os.path.join(run_dir, "annotation.txt")) as handle:
        text = handle.read()
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    left = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not left:
        fail(f"{run_dir}/annotation.txt gives no annotation count")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(left.group(1)))
    figures["annotated_pct"] = 100.0 * share
    if share < 0.95:
        fail(f"the run gives the activity of {100 * share:.1f} % of the pins, under 95 %")
    expected = 2e9 / PERIOD_NS
    if abs(figures.get("clock_density", 0.0) / expected - 1.0) > 0.01:
        fail(f"clock pins toggle {figures.get('clock_density', 0.0):.4g} times a second, "
             f"not {expected:.4g}")
    if figures.get("clock_gates_open") != figures.get("clock_gates"):
        fail(f"{figures.get('clock_gates_open'):.0f} of {figures.get('clock_gates'):.0f} clock gates "
             "pass the clock")
    if figures.get("clock_gates_scan_en") != figures.get("clock_gates"):
        fail("a clock gate takes its test enable from elsewhere than scan_en, see analysis.log")
    if figures.get("tiles", 0) != figures.get("tiles_scan_en", 0):
        fail("a tile takes scan_en from elsewhere than the scan_en port, see analysis.log")


def digests(paths):
    found = {}
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        found[path] = digest.hexdigest()
    return found


def save(run_dir, record):
    with open(os.path.join(run_dir, "result.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)


def load(run_dir):
    path = os.path.join(run_dir, "result.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def run_tile(window):
    run_dir = os.path.join(OUT, "wge_tile")
    os.makedirs(run_dir, exist_ok=True)
    if os.path.isfile(os.path.join(run_dir, "result.json")):
        os.remove(os.path.join(run_dir, "result.json"))
    netlist = require(os.path.join(TILE, "6_final.v"), "tile netlist")
    lengths = chain_lengths(require(os.path.join(TILE, "scan_chains.txt"), "tile chain listing"))
    warm_up = max(lengths.values()) + 8

    vcd = simulate("tile", [netlist], len(lengths), warm_up, window, run_dir)
    figures = analyse("tile", require(os.path.join(TILE, "6_final.odb"), "tile database"),
                      require(os.path.join(TILE, "6_final.spef"), "tile parasitics"),
                      "constraints/wge_tile_shift.sdc", vcd, "shift_power_tb/dut",
                      cell_libraries(), {}, run_dir)
    os.remove(vcd)
    inputs = digests([netlist, os.path.join(TILE, "6_final.odb"), os.path.join(TILE, "6_final.spef")])
    record = {"level": "tile", "build": TILE, "window_cycles": window, "warm_up_cycles": warm_up,
              "inputs": inputs, "figures": figures}
    save(run_dir, record)
    print(f"shift_power: tile {figures['total_w'] * 1e3:.3f} mW, results in {run_dir}")


def own_chain_lengths(folder):
    listing = os.path.join(folder, "scan_chains.txt")
    if not os.path.isfile(listing):
        # An ECO on the routed top adds no flop, so release 1.5's listing
        # gives the same chains
        listing = require(os.path.join(RELEASE_TOP, "scan_chains.txt"), "top chain listing")
        print(f"shift_power: {folder} has no chain listing; lengths from {listing}")
    positions = chain_positions(listing)
    if sorted(positions) != list(range(16)):
        fail(f"{listing} lists chains {sorted(positions)}, not 0 to 15")
    for chain in range(12, 16):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            fail(f"{listing}: chain {chain} has gaps or repeats in its positions")
    return {chain: len(positions[chain]) for chain in range(12, 16)}


def run_top(folder, window, dump_tile):
    tile = load(os.path.join(OUT, "wge_tile"))
    if not tile or "total_w" not in tile.get("figures", {}):
        fail(f"no tile shift run in {OUT}/wge_tile; run 'shift_power.py tile' first")
    tile_mw = tile["figures"]["total_w"] * 1e3

    name = os.path.basename(os.path.normpath(folder))
    run_dir = os.path.join(OUT, name)
    os.makedirs(run_dir, exist_ok=True)
    if os.path.isfile(os.path.join(run_dir, "result.json")):
        os.remove(os.path.join(run_dir, "result.json"))
    netlist = require(os.path.join(folder, "6_final.v"), "top netlist")
    database = require(os.path.join(folder, "6_final.odb"), "top database")
    spef = require(os.path.join(folder, "6_final.spef"), "top parasitics")
    tile_netlist = require(os.path.join(TILE, "6_final.v"), "tile netlist")
    # The bench feeds each tile at its own scan_in while the chains fill
    own_lengths = own_chain_lengths(folder)
    tile_lengths = chain_lengths(require(os.path.join(TILE, "scan_chains.txt"), "tile chain listing"))
    warm_up = max(list(own_lengths.values()) + list(tile_lengths.values())) + 8

    sources = [netlist, tile_netlist, "tests/shift_power_rams.v"]
    vcd = simulate("top", sources, 16, warm_up, window, run_dir, dump_tile)

    libraries = cell_libraries() + [
        require(os.path.join(TILE, "views/wge_tile_tt.lib"), "tile TT view"),
    ] + [require(os.path.join(KIT_LIB, f"{sram}.lib"), "SRAM view") for sram in SRAMS]
    macro_mw = {"wge_tile": tile_mw}
    macro_mw.update(sram_adders())
    figures = analyse("top", database, spef, "constraints/wge_top_shift.sdc", vcd,
                      "shift_power_tb/dut", libraries, macro_mw, run_dir)

    # The inner tile in place, against the tile's own run
    in_place = None
    if dump_tile:
        tile_dir = os.path.join(run_dir, "tile_in_place")
        os.makedirs(tile_dir, exist_ok=True)
        in_place = analyse("tile", os.path.join(TILE, "6_final.odb"), os.path.join(TILE, "6_final.spef"),
                           "constraints/wge_tile_shift.sdc", vcd, "shift_power_tb/dut/u_tile_r1_c1",
                           cell_libraries(), {}, tile_dir, with_ir=False)
    os.remove(vcd)

    macros = read_macros(os.path.join(run_dir, "macros.tsv"))
    inputs = digests([netlist, database, spef, tile_netlist])
    record = {"level": "top", "build": folder, "window_cycles": window, "warm_up_cycles": warm_up,
              "inputs": inputs, "tile_mw": tile_mw, "macro_mw": macro_mw, "figures": figures,
              "macros": macros, "tile_in_place": in_place}
    save(run_dir, record)
    print(f"shift_power: {name} results in {run_dir}")


def read_macros(path):
    rows = []
    with open(require(path, "macro table")) as handle:
        next(handle)
        for line in handle:
            instance, cell, liberty, added = line.rstrip("\n").split("\t")
            rows.append({"instance": instance, "cell": cell, "liberty_w": float(liberty),
                         "added_w": float(added)})
    return rows


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def top_split(record):
    figures = record["figures"]
    macros = record["macros"]
    tiles = [row for row in macros if row["cell"] == "wge_tile"]
    srams = [row for row in macros if row["cell"] in SRAMS]
    if len(tiles) != 12 or len(srams) != 5:
        fail(f"{record['build']}: {len(tiles)} tiles and {len(srams)} SRAMs, not 12 and 5")
    standard = figures["total_w"] - figures["macro_w"]
    return {
        "standard":      standard * 1e3,
        "sequential":    figures["sequential_w"] * 1e3,
        "combinational": figures["combinational_w"] * 1e3,
        "clock":         figures["clock_w"] * 1e3,
        "tiles":         sum(row["liberty_w"] + row["added_w"] for row in tiles) * 1e3,
        "srams_liberty": sum(row["liberty_w"] for row in srams) * 1e3,
        "srams":         sum(row["liberty_w"] + row["added_w"] for row in srams) * 1e3,
    }


def drop_pct(figures, net, volts):
    return 100.0 * figures[f"drop_{net}_v"] / volts


def write_table(eco_folder):
    volts = supply_volts()
    lines = []
    failures = []
    tile = load(os.path.join(OUT, "wge_tile"))
    runs = [("release 1.5", RELEASE_TOP), ("ECO", eco_folder)]
    tops = [(label, folder, load(os.path.join(OUT, os.path.basename(os.path.normpath(folder)))))
            for label, folder in runs]

    lines.append(f"Scan shift at {PERIOD_NS:.0f} ns, every clock gate open, TT {volts:.2f} V "
                 "(mW, % of supply)")
    lines.append("")
    header = (f"{'design':<27} {'total':>8} {'std cells':>9} {'seq':>7} {'comb':>7} {'clock':>7} "
              f"{'tiles':>8} {'SRAMs*':>7} {'VDD %':>6} {'VSS %':>6}  run")
    lines.append(header)
    lines.append("-" * len(header))

    if tile:
        figures = tile["figures"]
        lines.append(
            f"{'tile':<27} {figures['total_w'] * 1e3:8.3f} {figures['total_w'] * 1e3:9.3f} "
            f"{figures['sequential_w'] * 1e3:7.3f} {figures['combinational_w'] * 1e3:7.3f} "
            f"{figures['clock_w'] * 1e3:7.3f} {'-':>8} {'-':>7} "
            f"{drop_pct(figures, 'VDD', volts):6.3f} {drop_pct(figures, 'VSS', volts):6.3f}  "
            f"{OUT}/wge_tile")
    else:
        failures.append("no result for the tile")

    splits = {}
    for label, folder, record in tops:
        if not record:
            failures.append(f"no result for the top {label} ({folder})")
            continue
        stale = [path for path, digest in record.get("inputs", {}).items()
                 if not os.path.isfile(path) or digests([path])[path] != digest]
        if stale:
            failures.append(f"{', '.join(stale)} changed since the run of the top {label}")
        split = top_split(record)
        splits[label] = split
        figures = record["figures"]
        total = split["standard"] + split["tiles"] + split["srams"]
        lines.append(
            f"{'top with tiles, ' + label:<27} {total:8.2f} {split['standard']:9.3f} "
            f"{split['sequential']:7.3f} {split['combinational']:7.3f} {split['clock']:7.3f} "
            f"{split['tiles']:8.3f} {split['srams']:7.2f} "
            f"{drop_pct(figures, 'VDD', volts):6.3f} {drop_pct(figures, 'VSS', volts):6.3f}  "
            f"{OUT}/{os.path.basename(os.path.normpath(folder))}")

    lines.append("")
    if "release 1.5" in splits and "ECO" in splits:
        before, after = splits["release 1.5"]["standard"], splits["ECO"]["standard"]
        lines.append(f"Standard cells of the top, ECO against release 1.5: {after - before:+.4f} mW "
                     f"({100.0 * (after - before) / before:+.2f} %)")
    for label, folder, record in tops:
        if record:
            split = splits[label]
            lines.append(f"SRAMs, {label}: {split['srams_liberty']:.3f} mW from Liberty at the shift clock "
                         f"plus {split['srams'] - split['srams_liberty']:.1f} mW of power.macro_mw")
            enables = {name.split(":", 1)[1]: value for name, value in record["figures"].items()
                       if name.startswith("ce_in_toggles:")}
            if enables:
                rates = ", ".join(f"{value / 1e6:.1f}" for _, value in sorted(enables.items()))
                lines.append(f"SRAM ce_in toggles, {label}: {rates} million a second")
            place = record.get("tile_in_place")
            if place:
                ratio = place["total_w"] * 1e3 / record["tile_mw"]
                lines.append(f"Tile u_tile_r1_c1 in place, {label}: {place['total_w'] * 1e3:.3f} mW "
                             f"against {record['tile_mw']:.3f} mW alone ({100.0 * (ratio - 1.0):+.1f} %)")
                # A tile whose chains hold still in place shows up here
                # first, as it did when the fill left them constant
                if abs(ratio - 1.0) > TILE_AGREEMENT:
                    failures.append(f"tile in place of the top {label}, {100.0 * (ratio - 1.0):+.1f} % "
                                   f"from the tile alone, beyond {100.0 * TILE_AGREEMENT:.0f} %")
    lines.append("")
    lines.append("* Estimate. The SRAMs' views are typical only and charge the same energy at every")
    lines.append("  clock edge whatever ce_in does, so the SRAMs' share in shift is not modelled; the")
    lines.append("  totals and drops of the top rest on them and are estimates too. Each tile counts")
    lines.append("  with the tile's own shift run.")
    lines.append("Not run: dynamic drop, for which the flow has no tool, and current density, since")
    lines.append("  ASAP7's LEF states no current limits.")
    for what in failures:
        lines.append(f"shift_power: FAIL, {what}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(OUT, "results.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return not failures


# Both tops run side by side, each in a process of its own: the simulator
# takes one core and the analysis two
def run_tops(folders, arguments):
    runs = []
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        command = [sys.executable, __file__, "top", "--top-build", folder]
        if arguments.window:
            command += ["--window", str(arguments.window)]
        if arguments.no_tile_in_place:
            command.append("--no-tile-in-place")
        log_path = os.path.join(OUT, f"{name}.log")
        log = open(log_path, "w")
        runs.append((folder, log_path, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    for folder, log_path, log, process in runs:
        status = process.wait()
        log.close()
        with open(log_path) as handle:
            print(handle.read(), end="")
        if status != 0:
            failed.append(folder)
    if failed:
        fail(f"the shift run of {', '.join(failed)} stopped")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["tile", "top", "table", "all"])
    parser.add_argument("--top-build", default=ECO_TOP, help="folder of the top's 6_final views")
    parser.add_argument("--window", type=int, help="cycles in the activity window")
    parser.add_argument("--no-tile-in-place", action="store_true",
                        help="skip the inner tile's power from the top's run")
    arguments = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)

    if arguments.step in ("tile", "all"):
        run_tile(arguments.window or TILE_WINDOW)
    if arguments.step == "top":
        run_top(arguments.top_build, arguments.window or TOP_WINDOW, not arguments.no_tile_in_place)
    if arguments.step == "all":
        run_tops([RELEASE_TOP, arguments.top_build], arguments)
    if arguments.step in ("table", "all"):
        if not write_table(arguments.top_build):
            sys.exit(1)


if __name__ == "__main__":
    main()
