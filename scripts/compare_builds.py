#!/usr/bin/env python3
"""Compare two build folders of one outline, byte for byte, time stamps aside.

The files compared are the synthesized netlist, every stage's database and
DEF, the routed parasitics, the final netlist and GDS, and the hand-off views
(GDS, abstract, netlist, pins, the two modes' constraints, and the Liberty
and SPEF of each corner). A GDS file carries the date of writing in its
library and structure headers; those dates are blanked in both before the
comparison, and nothing else is. A file that is missing on either side
differs.

    compare_builds.py NEW_BUILD REFERENCE_BUILD

The last line is 'compare_builds: PASS' when every file is the same, and
'compare_builds: FAIL' with the count of those that differ otherwise.
"""

import hashlib
import os
import struct
import sys

FILES = [
    "1_synth.v",
    "2_floorplan.odb", "3_pdn.odb",
    "4_place.odb", "4_place.def",
    "5_cts.odb",
    "6_route.odb", "6_route.def",
    "7_eco.odb", "7_eco.def", "7_eco_routed.spef",
    "8_final.odb", "8_final.def", "8_final.v", "8_final.gds",
    "views/mlsd.gds", "views/mlsd.lef", "views/mlsd.v", "views/mlsd.pins",
    "views/mlsd_func.sdc", "views/mlsd_shift.sdc",
    "views/mlsd_SS.lib", "views/mlsd_TT.lib", "views/mlsd_FF.lib",
    "views/mlsd_SS.spef", "views/mlsd_TT.spef", "views/mlsd_FF.spef",
]

# GDS records whose data are dates: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    """Digest of a GDS stream with the dates of its headers blanked."""
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dates += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    return digest.hexdigest(), dates


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        print("compare_builds: FAIL two build folders wanted")
        return 1
    new, reference = sys.argv[1], sys.argv[2]
    differ = 0
    for name in FILES:
        paths = [os.path.join(new, name), os.path.join(reference, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"compare_builds: differs {name}: missing {' '.join(missing)}")
            differ += 1
            continue
        try:
            if name.endswith(".gds"):
                (first, dates), (second, _) = gds_digest(paths[0]), gds_digest(paths[1])
                note = f" ({dates} header dates blanked)"
            else:
                first, second = file_digest(paths[0]), file_digest(paths[1])
                note = ""
        except (OSError, ValueError) as error:
            print(f"compare_builds: differs {name}: unread, {error}")
            differ += 1
            continue
        if first == second:
            print(f"compare_builds: same {name}{note}")
        else:
            print(f"compare_builds: differs {name}{note}")
            differ += 1
    if differ:
        print(f"compare_builds: FAIL {differ} of {len(FILES)} files differ between {new} and {reference}")
        return 1
    print(f"compare_builds: PASS {len(FILES)} files the same in {new} and {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
