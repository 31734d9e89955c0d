#!/usr/bin/env python3
# Control outputs known after reset

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_tools  # noqa: E402

NAME = "check_control_x"
ROOT = check_tools.ROOT


def fail(message):
    check_tools.fail(NAME, message)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation with idle inputs after reset.")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/ in the design's file list")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models in place of the RTL")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after reset")
    parser.add_argument("--work", default="build/checks/control_x")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    sim = check_tools.command_from(NAME, "SIM")
    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    # List the design sources
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.exists(netlist):
            fail(f"no netlist at {netlist}")
        models = os.path.join(work, "cells.v")
        try:
            cell_models.write_models(models)
        except (OSError, RuntimeError) as error:
            fail(f"cannot write the cell models: {error}")
        sources = [models, netlist]
        print(f"{NAME}: netlist {netlist}", flush=True)
    else:
        rtl = os.path.abspath(os.path.join(ROOT, args.rtl))
        sources = [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
        print(f"{NAME}: RTL in {rtl}", flush=True)

    # Add the SRAM models, and the clock gate model for the RTL alone
    for path in design["bench"]["files"]:
        if not path.startswith("tb/macros/"):
            continue
        module = os.path.splitext(os.path.basename(path))[0]
        if args.netlist and module not in design["macros"]:
            continue
        sources.append(os.path.join(ROOT, path))
    sources.append(os.path.join(ROOT, "scripts/control_x_tb.sv"))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing sources: {', '.join(missing[:5])}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Simulate
    status, text = check_tools.run(NAME, sim + ["-f", file_list, "--top", "control_x_tb", f"+cycles={args.cycles}"],
                                   os.path.join(work, "simulation.log"), args.timeout)
    for line in text.splitlines():
        if line.startswith("control_x_tb:"):
            print(line, flush=True)
    passed = re.search(r"^control_x_tb: PASS", text, flags=re.M)
    if status != 0 or not passed or "FAIL" in text:
        fail(f"control outputs unknown or the simulation failed, see {os.path.join(work, 'simulation.log')}")
    print(f"{NAME}: PASS no control output unknown in {args.cycles} cycles after reset", flush=True)


if __name__ == "__main__":
    main()
