#!/usr/bin/env python3
"""Scan shift simulation of a Toulonet-PUD netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
VT_FLAVOURS = ("L", "R", "SL")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
OWN_MODELS = ("rtl/models/*.v", "tb/models/*.v")
BENCH = "tb/scan_shift_tb.sv"
PROBES = "scan_enable_pins.svh"
ENABLE_MASTERS = ("SDFH", "ICG")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


class Failure(Exception):
    pass


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


def plain_name(name):
    """Drop the escapes of an OpenDB or Verilog instance name."""
    return name.replace("\\", "")


def read_chains(path):
    """Read the chain list, one line for each flop: chain, position, instance, domain."""
    chains = {}
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}:{number}: cannot parse '{text}'")
            chain, position, instance, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain >= CHAINS:
                raise Failure(f"{path}:{number}: chain {chain} beyond the {CHAINS} scan ports")
            flops = chains.setdefault(chain, {"domain": domain, "flops": []})
            if position != len(flops["flops"]):
                raise Failure(f"{path}:{number}: position {position} of chain {chain} out of order")
            if domain != flops["domain"]:
                raise Failure(f"{path}:{number}: chain {chain} leaves domain {flops['domain']}")
            name = plain_name(instance)
            if name in seen:
                raise Failure(f"{path}:{number}: {instance} is on chain {seen[name]} already")
            seen[name] = chain
            flops["flops"].append(name)
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise Failure(f"{path}: no flops on chains {missing}")
    return chains


def read_netlist(path):
    """Return the master and Verilog name of every instance, and the masters that only have
    unconnected instances."""
    masters = {}
    identifiers = {}
    connected = set()
    top_found = False
    with open(path) as handle:
        for line in handle:
            module = MODULE.match(line)
            if module:
                if module.group(1) == "toulonet_pud":
                    top_found = True
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance, rest = match.groups()
            masters[plain_name(instance)] = master
            identifiers[plain_name(instance)] = instance
            if not rest.strip().startswith(");"):
                connected.add(master)
    if not top_found:
        raise Failure(f"{path} has no module toulonet_pud")
    if not masters:
        raise Failure(f"{path} has no instances")
    physical = {master for master in masters.values() if master not in connected}
    return masters, identifiers, physical


def write_enable_probes(work, masters, identifiers):
    """List the SE pin of every scan flop and clock gate for the bench, and return the counts."""
    names = sorted(name for name, master in masters.items() if master.startswith(ENABLE_MASTERS))
    with open(os.path.join(work, PROBES), "w") as handle:
        handle.write("// SE pins of the netlist's scan flops and clock gates, written by "
                     "scripts/scan_shift_sim.py\n\n")
        handle.write(f"localparam int SCAN_ENABLE_PINS = {len(names)};\n\n")
        handle.write("wire [SCAN_ENABLE_PINS-1:0] scan_enable_pins;\n")
        for index, name in enumerate(names):
            # An escaped identifier ends at white space.
            identifier = identifiers[name]
            separator = " " if identifier.startswith("\\") else ""
            handle.write(f"assign scan_enable_pins[{index}] = dut.{identifier}{separator}.SE;\n")
        handle.write("\nstring scan_enable_pin_names [SCAN_ENABLE_PINS] = '{\n")
        handle.write(",\n".join(f'  "{name}/SE"' for name in names))
        handle.write("\n};\n")
    flops = sum(1 for name in names if masters[name].startswith("SDFH"))
    return flops, len(names) - flops


def module_blocks(text):
    """Split Verilog text into its modules, keyed by name."""
    blocks = {}
    for block in re.findall(r"^module\s.*?^endmodule\s*$", text, re.S | re.M):
        blocks[MODULE.match(block).group(1)] = block
    return blocks


def build_models(work, used, physical, platform):
    """Write the kit cells that the netlist uses, from Liberty, and list every model file."""
    liberty = []
    for vt in VT_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_*.lib*")
            if len(found) != 1:
                raise Failure(f"expected one {group} {vt}VT Liberty file at TT, found {len(found)}")
            liberty.append(found[0])

    own_files = []
    own_modules = set()
    for pattern in OWN_MODELS:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            with open(path) as handle:
                names = set(module_blocks(handle.read()))
            own_modules |= names
            if names & used:
                own_files.append(path)

    # Translate the Liberty functions, keeping only the cells that the netlist uses.
    # Cells whose function Liberty does not give, such as the clock gate, are left out here.
    kit_all = os.path.join(work, "kit_cells_all.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}"
                      for path in liberty)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {kit_all}"], "yosys", 600)
    with open(kit_all) as handle:
        kit_blocks = module_blocks(handle.read())
    kit_used = sorted((used - own_modules) & set(kit_blocks))

    # Give each physical-only cell, such as a tap, an empty module.
    empty = sorted(physical - own_modules - set(kit_blocks))
    missing = sorted(used - own_modules - set(kit_blocks) - set(empty))
    if missing:
        raise Failure(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")

    cells = os.path.join(work, "kit_cells.v")
    with open(cells, "w") as handle:
        handle.write("// Kit cells of the netlist, translated from the ASAP7 Liberty views at run time\n\n")
        for name in kit_used:
            handle.write(kit_blocks[name] + "\n\n")
        for name in empty:
            handle.write(f"module {name};\nendmodule\n\n")
    say(f"{len(kit_used)} kit cells from Liberty, {len(empty)} physical cells, "
        f"own models {' '.join(os.path.relpath(path, ROOT) for path in own_files)}")
    return [cells] + own_files


def run(command, label, timeout, log=None):
    """Run a tool, stream its output and fail on its exit code or a time-out."""
    start = time.monotonic()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    try:
        for line in process.stdout:
            lines.append(line)
            if log is not None:
                log.write(line)
            if label == "simulation":
                print(line, end="", flush=True)
        process.wait()
    finally:
        watchdog.cancel()
    if time.monotonic() - start >= timeout:
        raise Failure(f"{label} ran past {timeout} s")
    if process.returncode != 0:
        tail = "".join(lines[-20:])
        raise Failure(f"{label} stopped with exit code {process.returncode}\n{tail}")
    say(f"{label} took {time.monotonic() - start:.0f} s")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST"))
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAINS"))
    parser.add_argument("--work", default=os.environ.get("SCAN_WORK", "build/scan_shift"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"),
                        default=os.environ.get("SCAN_SIMULATOR", "verilator"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # inputs
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    for label, path in (("netlist", arguments.netlist), ("chain list", arguments.chains),
                        ("platform", platform), ("bench", os.path.join(ROOT, BENCH))):
        if not path or not os.path.exists(path):
            raise Failure(f"{label} {path} is missing")
    tools = ["yosys"] + (["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"])
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # chains against the netlist
    chains = read_chains(arguments.chains)
    say(f"{arguments.chains}: " + ", ".join(
        f"{chain} {chains[chain]['domain']} {len(chains[chain]['flops'])}" for chain in range(CHAINS)))
    masters, identifiers, physical = read_netlist(arguments.netlist)
    say(f"{arguments.netlist}: {len(masters)} instances of {len(set(masters.values()))} cells")
    listed = set()
    for chain in range(CHAINS):
        for name in chains[chain]["flops"]:
            if not masters.get(name, "").startswith("SDFH"):
                raise Failure(f"chain {chain} flop {name} is not a scan flop of the netlist")
            listed.add(name)
    unlisted = [name for name, master in masters.items()
                if master.startswith("SDFH") and name not in listed]
    if unlisted:
        raise Failure(f"{len(unlisted)} scan flops of the netlist are on no chain, "
                      f"such as {unlisted[0]}")

    # SE pins for the scan enable assertion
    flops, gates = write_enable_probes(work, masters, identifiers)
    say(f"{PROBES}: SE pins of {flops} scan flops and {gates} clock gates")

    # build
    models = build_models(work, set(masters.values()), physical, platform)
    sources = models + [os.path.abspath(arguments.netlist), os.path.join(ROOT, BENCH)]
    plusargs = [f"+chain_length_{chain}={len(chains[chain]['flops'])}" for chain in range(CHAINS)]
    with open(os.path.join(work, "build.log"), "w") as log:
        if arguments.simulator == "verilator":
            say("building with Verilator")
            # Compile the C++ without optimization. That halves the build at 125,000 cells, and
            # the shift itself takes under a second either way.
            run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", "2",
                 f"+incdir+{work}",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--Mdir", os.path.join(work, "obj_dir"), "-o", "scan_shift_tb"] + sources,
                "Verilator build", arguments.timeout, log)
            simulate = [os.path.join(work, "obj_dir", "scan_shift_tb")] + plusargs
        else:
            say("building with Icarus Verilog")
            image = os.path.join(work, "scan_shift_tb.vvp")
            run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", work, "-o", image] + sources,
                "Icarus build", arguments.timeout, log)
            simulate = ["vvp", "-n", image] + plusargs

    # simulate
    say("shifting")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        try:
            lines = run(simulate, "simulation", arguments.timeout, log)
        except Failure as failure:
            raise Failure(f"simulation failed: {str(failure).splitlines()[0]}")
    passed = [line for line in lines if re.match(r"chain \d+: .* PASS$", line.strip())]
    if not any(line.startswith("SCAN PASS") for line in lines) or len(passed) != CHAINS:
        raise Failure(f"the bench reported {len(passed)} passing chains of {CHAINS}")
    enable = [line for line in lines if line.startswith("shift_scan_enable_high: PASS")]
    if len(enable) != 1 or f" {flops + gates} SE pins " not in enable[0]:
        raise Failure(f"the bench did not pass shift_scan_enable_high on {flops + gates} SE pins")
    say(f"PASS: {CHAINS} chains shift through the netlist, with scan_en high at every SE pin")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
