#!/usr/bin/env python3
# Upper metal check

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

NAME = "check_no_upper_metal"
REMOVED = ["V7", "M8", "V8", "M9"]
KEPT_METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def kit_layer_properties():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")


# Map layer names to GDS layer numbers
# Every entry of the kit's layer properties is named "NUMBER / DATATYPE NAME
# PURPOSE" and has its source as "NUMBER/DATATYPE@1".
def read_layer_numbers(path):
    numbers = {}
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        name_match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)", name)
        source_match = re.match(r"\s*(\d+)/(\d+)", source)
        if not name_match or not source_match:
            continue
        if name_match.group(1) != source_match.group(1):
            fail(f"{path} names layer {name_match.group(1)} but sources {source_match.group(1)} in '{name}'")
        numbers.setdefault(name_match.group(3), set()).add(int(source_match.group(1)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Count shapes on M8, M9, V7 and V8 in a GDS.")
    parser.add_argument("gds", nargs="?", default="build/mlsd/8_final.gds")
    parser.add_argument("--layers", default=kit_layer_properties(), help="KLayout layer properties of the kit")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"no klayout module in {sys.executable} ({error}), run with $PYTHON_EXE")

    # Read the layer numbers
    if not os.path.isfile(args.layers):
        fail(f"no layer properties at {args.layers}")
    try:
        numbers = read_layer_numbers(args.layers)
    except ElementTree.ParseError as error:
        fail(f"cannot read {args.layers}: {error}")
    for name in REMOVED + KEPT_METALS:
        if name not in numbers:
            fail(f"{args.layers} has no layer {name}")
        if len(numbers[name]) != 1:
            fail(f"{args.layers} gives {name} several layer numbers {sorted(numbers[name])}")
    number = {name: next(iter(numbers[name])) for name in REMOVED + KEPT_METALS}
    clash = set(number[name] for name in REMOVED) & set(number[name] for name in KEPT_METALS)
    if clash:
        fail(f"layer numbers {sorted(clash)} belong to both kept and removed layers")
    print(f"{NAME}: {args.gds}")
    print(f"{NAME}: GDS layers " + ", ".join(f"{name} {number[name]}" for name in REMOVED + KEPT_METALS))

    # Read the GDS
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{args.gds} holds no cell")

    # Count shapes through the hierarchy of every top cell
    # Unplaced cells are top cells too, so nothing in the file is missed.
    def count_shapes(layer_number):
        total = 0
        datatypes = set()
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer != layer_number:
                continue
            layer_total = 0
            for top in tops:
                shapes = top.begin_shapes_rec(layer_index)
                while not shapes.at_end():
                    layer_total += 1
                    shapes.next()
            if layer_total:
                datatypes.add(info.datatype)
            total += layer_total
        return total, sorted(datatypes)

    # Check that the file holds the kept metals
    # An empty count there means a wrong layer map or file, not a clean GDS.
    kept_total = 0
    for name in KEPT_METALS:
        total, _ = count_shapes(number[name])
        kept_total += total
    if kept_total == 0:
        fail(f"{args.gds} holds no shape on M1 to M7, so the layer numbers do not fit it")
    print(f"{NAME}: {len(tops)} top cells, {kept_total} shapes on M1 to M7")

    # Count the removed layers
    found = 0
    for name in REMOVED:
        total, datatypes = count_shapes(number[name])
        detail = f" on datatypes {', '.join(str(datatype) for datatype in datatypes)}" if datatypes else ""
        print(f"{NAME}: {name} (GDS layer {number[name]}) {plural(total, 'shape')}{detail}")
        found += total

    if found:
        fail(f"{plural(found, 'shape')} on {', '.join(REMOVED)}")
    print(f"{NAME}: PASS no shape on {', '.join(REMOVED)}")


if __name__ == "__main__":
    main()
