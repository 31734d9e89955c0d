"""Path metric read-after-write distances"""

import argparse
import sys

STATES = 128
BUTTERFLIES = 64
ACS_LATENCY = 2


def rotr7(value, count):
    count %= 7
    return ((value >> count) | (value << (7 - count))) & (STATES - 1)


def read_cycles(lanes, rotation):
    """Cycle within the bit at which each metric location is read."""
    per_cycle = lanes // 4
    cycles = {}
    for state in range(STATES):
        butterfly = state & (BUTTERFLIES - 1)
        cycles[rotr7(state, rotation)] = butterfly // per_cycle
    return cycles


def check_in_place():
    """A butterfly's new states land in the two locations that it read."""
    for rotation in range(7):
        for butterfly in range(BUTTERFLIES):
            for bit in range(2):
                new = rotr7((butterfly << 1) | bit, rotation + 1)
                if new != rotr7((bit << 6) | butterfly, rotation):
                    return False
    return True


def write_pairs(lanes):
    """(location, port) pairs that some rotation writes, port 2h+b for column h and new bit b."""
    columns = lanes // 4
    pairs = set()
    for rotation in range(7):
        for butterfly in range(BUTTERFLIES):
            for bit in range(2):
                location = rotr7((bit << 6) | butterfly, rotation)
                pairs.add((location, 2 * (butterfly % columns) + bit))
    return pairs


def distances(lanes):
    """Shortest distance between two reads of a location, within a packet and across a restart."""
    cycles_per_bit = -(-BUTTERFLIES // (lanes // 4))
    tables = [read_cycles(lanes, rotation) for rotation in range(7)]

    # compare bit n with bit n + 1
    running = min(
        cycles_per_bit + tables[(rotation + 1) % 7][location] - tables[rotation][location]
        for rotation in range(7)
        for location in range(STATES)
    )

    # compare the last bit of a packet with the first bit of the next
    restart = min(
        cycles_per_bit + tables[0][location] - tables[rotation][location]
        for rotation in range(7)
        for location in range(STATES)
    )
    return cycles_per_bit, running, restart


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the in-place path metric addressing.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 12])
    parser.add_argument("--unused", action="store_true",
                        help="list the metric locations that each write port never writes")
    args = parser.parse_args(argv)

    failed = not check_in_place()
    print("in-place addressing " + ("FAIL" if failed else "holds"))
    for lanes in args.lanes:
        if lanes % 4:
            parser.error("a butterfly takes four lanes")
        cycles_per_bit, running, restart = distances(lanes)
        print(f"{lanes:2d} lanes: {cycles_per_bit} cycles a bit, shortest read-after-write distance "
              f"{running} cycles, {restart} across a packet restart")

        # Across a restart the first bit ignores the metrics it reads, but its write must still
        # land after the previous packet's write to the same location.
        if running < ACS_LATENCY or restart < 1:
            print(f"FAIL: {lanes} lanes need at least {ACS_LATENCY} cycles between reads")
            failed = True

        # A port's compare with a location that no rotation pairs with it never fires
        pairs = write_pairs(lanes)
        ports = lanes // 2
        print(f"{lanes:2d} lanes: {len(pairs)} of {STATES * ports} (location, port) pairs are written")
        if args.unused:
            for port in range(ports):
                unused = [location for location in range(STATES) if (location, port) not in pairs]
                print(f"   port {port} never writes {len(unused)} locations: {unused}")
    print("schedule FAIL" if failed else "schedule PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
