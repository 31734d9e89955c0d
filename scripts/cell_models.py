#!/usr/bin/env python3
# ASAP7 cell models for simulation

import argparse
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]
SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms/asap7/verilog/stdcell")


# Rewrite one kit module for a zero-delay simulation
# Without timing checks the delayed copies of the inputs are never driven,
# so the function takes the inputs themselves. Register outputs switch
# 100 ps after the clock, which keeps a shift through a clock tree of
# zero-delay buffers free of races.
def rewrite(text):
    text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    ports = set()
    for declaration in re.findall(r"^\s*(?:input|output|inout)\s+([^;]*);", text, flags=re.M):
        ports.update(name.strip() for name in declaration.split(","))

    # Declare the renamed wires that are not ports
    def declare(match):
        names = [re.sub(r"^delayed_", "", name.strip()) for name in match.group(1).split(",")]
        names = [name for name in names if name and name not in ports]
        return f"\twire {', '.join(names)};" if names else ""

    text = re.sub(r"^\s*wire\s+(delayed_[^;]*);", declare, text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    name = re.match(r"module\s+(\w+)", text).group(1)
    if re.search(r"\baltos_(dff|latch)", text) and not name.startswith("ICG"):
        text = re.sub(r"^(\s*)buf\s*\(", r"\1buf #0.1 (", text, flags=re.M)
    return text


def write_models(path, folder=None):
    folder = folder or kit_models()
    primitives = {}
    modules = {}
    for source in SOURCES:
        source_path = os.path.join(folder, source)
        with open(source_path) as handle:
            text = handle.read()
        for match in UNIT.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, rewrite(match.group(0)))
    if not modules:
        raise RuntimeError(f"no cell module in {folder}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavour in FLAVOURS:
            for text in modules.values():
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n\n")
    return {name[:-len("_R")] + f"_{flavour}" for name in modules for flavour in FLAVOURS}


def main():
    parser = argparse.ArgumentParser(description="Write ASAP7 cell models in every flavour.")
    parser.add_argument("output")
    parser.add_argument("--kit", default=kit_models())
    args = parser.parse_args()
    names = write_models(args.output, args.kit)
    print(f"cell_models: {len(names)} cells in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
