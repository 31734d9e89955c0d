#!/usr/bin/env python3
# SRAM enables in test mode

import argparse
import json
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_tools  # noqa: E402

NAME = "check_sram_test_mode"
ROOT = check_tools.ROOT
RUN = "sram_test_mode"
MONITOR = "scripts/sram_test_mode_counts.sv"
WINDOWS = ("capture", "shift")

# The nine wrappers under the top
SRAMS = [
    "sample_buffer.gen_bank[0].memory",
    "sample_buffer.gen_bank[1].memory",
] + [
    f"reference_store.gen_bank[{bank}].gen_column[{column}].memory" for bank in range(2) for column in range(3)
] + [
    "survivor_memory.memory",
]


def fail(message):
    check_tools.fail(NAME, message)


# Take the bench entry of design.json that runs the test-mode sequence
def bench_entry(bench, design):
    entries = [entry for entry in bench["plusargs"] if re.search(rf"=\s*{RUN}\b", entry)]
    if len(entries) != 1:
        fail(f"{len(entries)} bench entries of {design} run {RUN}, one expected")
    return entries[0]


def main():
    parser = argparse.ArgumentParser(description="Count each SRAM wrapper's enable while test_mode is high.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", help="run these plusargs instead of the bench entry that runs the sequence")
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--work", default="build/checks/sram_test_mode")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    sim = check_tools.command_from(NAME, "SIM")
    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    design = os.path.join(ROOT, args.design)
    with open(design) as handle:
        settings = json.load(handle)
    bench = settings["bench"]
    entry = args.plusargs or bench_entry(bench, design)
    print(f"{NAME}: bench run '{entry}' on the RTL with the enable counts bound into the wrappers", flush=True)

    # List the RTL, the bench and the monitor
    sources = settings["files"] + bench["files"] + [MONITOR]
    missing = [path for path in sources if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.join(ROOT, path) for path in sources) + "\n")

    # Run with the clock period that the sign-off applies
    period = settings["clocks"][0]["period_ns"]
    command = sim + ["-f", files, "--top", bench["top"], "-G", f"LANES={args.lanes}", "--timescale",
                     bench.get("timescale", "1ns/1ps")] + shlex.split(entry) + [f"+period_ns={period}"]
    log = os.path.join(work, "simulation.log")
    status, text = check_tools.run(NAME, command, log, args.timeout)
    lines = text.splitlines()
    if status != 0 or not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"the run ended with {status} and without BENCH PASS, see {log}")

    # Read one line for each wrapper
    counts = {}
    for line in lines:
        if not line.startswith("sram_test_mode_counts:"):
            continue
        match = re.match(r"sram_test_mode_counts: \S*?\.dut\.(\S+)\.test_mode_counts capture (\d+) shift (\d+)$",
                         line.strip())
        if not match:
            fail(f"unparsed line in {log}: '{line.strip()}'")
        counts[match.group(1)] = {"capture": int(match.group(2)), "shift": int(match.group(3))}
    if sorted(counts) != sorted(SRAMS):
        fail(f"counts for {sorted(counts)}, expected the nine wrappers {SRAMS}")

    # Every SRAM must have been enabled in each window
    zero = []
    for sram in SRAMS:
        print(f"{NAME}: {sram:48s} capture {counts[sram]['capture']:6d} shift {counts[sram]['shift']:6d}",
              flush=True)
        zero += [f"{sram} ({window})" for window in WINDOWS if counts[sram][window] == 0]
    if zero:
        fail(f"enable never high in test mode at {len(zero)} of {2 * len(SRAMS)}: {', '.join(zero)}")
    print(f"{NAME}: PASS every one of the nine SRAM wrappers had its enable high in capture and in shift "
          f"while test_mode was high", flush=True)


if __name__ == "__main__":
    main()
