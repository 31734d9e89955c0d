#!/usr/bin/env python3
# Threshold voltage share

import argparse
import collections
import gzip
import re
import sys

NAME = "check_vt_share"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Collect the masters of a DEF's components
def def_masters(text, path):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: '{statement.strip()[:80]}'")
        masters.append(words[2])
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


# Collect the masters of a flat Verilog netlist
def verilog_masters(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = []
    masters = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules.append(tokens[index + 1])
        elif token == "endmodule":
            index += 1
            continue
        elif token in DECLARATIONS:
            pass
        elif index + 2 < len(tokens) and re.match(r"[A-Za-z_\\]", token) and tokens[index + 2] == "(":
            masters.append(token)
        else:
            fail(f"unparsed statement in {path} at '{' '.join(tokens[index:index + 6])}'")
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist of one is needed")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("layout", nargs="?", default="build/mlsd/8_final.def", help="DEF or Verilog netlist")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the instances
    print(f"{NAME}: {args.layout}")
    text = read_text(args.layout)
    base = args.layout[:-3] if args.layout.endswith(".gz") else args.layout
    if base.endswith(".def"):
        masters = def_masters(text, args.layout)
    elif base.endswith(".v"):
        masters = verilog_masters(text, args.layout)
    else:
        fail(f"{args.layout} is neither DEF nor Verilog")

    # Sort the cells by flavour
    # Taps, fillers and decaps are left out, because they carry no logic and
    # would dilute the share.
    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters:
        match = CELL_NAME.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cell in {args.layout}")
    print(f"{NAME}: {len(masters)} instances, {cells} logic cells, {physical} taps, fillers and decaps, "
          f"{sum(others.values())} others ({', '.join(sorted(others)) or 'none'})")

    # Report the shares
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{NAME}: {flavour:4} {counts[flavour]:7d} cells {100.0 * counts[flavour] / cells:6.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    verdict = f"SLVT {share:.2f}% of {cells} logic cells, at most {args.max_slvt:g}%"
    if share > args.max_slvt:
        fail(verdict)
    print(f"{NAME}: PASS {verdict}")


if __name__ == "__main__":
    main()
