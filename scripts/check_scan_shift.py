#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_tools  # noqa: E402

NAME = "check_scan_shift"
ROOT = check_tools.ROOT
CHAINS = 8


def fail(message):
    check_tools.fail(NAME, message)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) flops (\d+) inversions (\d+) end (\S+)$", line.strip())
            if not match:
                fail(f"unparsed line in {path}: '{line.strip()}'")
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    return chains


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, flags=re.M))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout's netlist.")
    parser.add_argument("layout", nargs="?", default="build/mlsd/8_final.odb",
                        help="database or DEF whose stitched chains give the lengths")
    parser.add_argument("--netlist", help="netlist to simulate; default: written from the layout")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    pnr = check_tools.command_from(NAME, "PNR")
    sim = check_tools.command_from(NAME, "SIM")
    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    layout = os.path.abspath(os.path.join(ROOT, args.layout))
    if not os.path.exists(layout):
        fail(f"no layout at {layout}")
    print(f"{NAME}: {layout}", flush=True)

    # Trace the chains and write the netlist
    chains_path = os.path.join(work, "chains.txt")
    netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(work, "netlist.v")
    for stale in (chains_path, netlist if not args.netlist else None):
        if stale and os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, LAYOUT=layout, CHAINS=chains_path, NETLIST="" if args.netlist else netlist)
    status, text = check_tools.run(NAME, pnr + [os.path.join(ROOT, "scripts/scan_chains.tcl")],
                                   os.path.join(work, "scan_chains.log"), args.timeout, environment)
    for line in text.splitlines():
        if line.startswith("scan_chains:"):
            print(line, flush=True)
    if status != 0 or not os.path.exists(chains_path):
        errors = [line for line in text.splitlines() if line.startswith(("Error", "scan_chains: FAIL"))]
        fail(f"the chain trace did not finish: {errors[-1] if errors else 'no message'}")
    chains = read_chains(chains_path)
    if not os.path.exists(netlist):
        fail(f"no netlist at {netlist}")

    # Write the cell models and check that they cover the netlist
    models = os.path.join(work, "cells.v")
    try:
        covered = cell_models.write_models(models)
    except (OSError, RuntimeError) as error:
        fail(f"cannot write the cell models: {error}")
    missing = sorted(netlist_masters(netlist) - covered)
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")

    # List the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [models]
    for macro in design["macros"]:
        model = os.path.join(ROOT, "tb/macros", f"{macro}.sv")
        if not os.path.exists(model):
            fail(f"no model of {macro} at {model}")
        sources.append(model)
    sources += [netlist, os.path.join(ROOT, "scripts/scan_shift_tb.sv")]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Shift
    plusargs = []
    for chain, (length, inversions, _) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inversions % 2}"]
    status, text = check_tools.run(NAME, sim + ["-f", file_list, "--top", "scan_shift_tb"] + plusargs,
                                   os.path.join(work, "simulation.log"), args.timeout)
    for line in text.splitlines():
        if line.startswith("scan_shift_tb:"):
            print(line, flush=True)
    passed = re.search(r"^scan_shift_tb: PASS", text, flags=re.M)
    if status != 0 or not passed or "FAIL" in text:
        fail(f"the shift simulation failed, see {os.path.join(work, 'simulation.log')}")
    lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
    print(f"{NAME}: PASS {CHAINS} chains of {lengths} flops shift exactly their length", flush=True)


if __name__ == "__main__":
    main()
