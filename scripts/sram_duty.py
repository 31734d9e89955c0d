#!/usr/bin/env python3
"""Compare each SRAM's clock-pin toggle rate with its chip enable's duty.

Reads the switching activity that sign-off's power check took from the
bench's workload run (activity/activity.tcl in the sign-off run's folder),
and prints for each SRAM the duty of ce_in, the toggle rate of its clock pin,
and the rate that a clock gated by ce_in should have, 2 x f x duty. With the
SRAM clock gates in place the two must agree; the check fails where they
differ by more than the tolerance, where a pin has no activity, or where no
SRAM is found.
"""

import argparse
import re
import sys

NAME = "sram_duty"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--clock-mhz", type=float, default=840.0, help="frequency of clk")
    parser.add_argument("--tolerance", type=float, default=0.02,
                        help="largest relative difference of the clock pin's rate from 2 x f x duty")
    parser.add_argument("--srams", type=int, default=9, help="number of SRAMs expected")
    args = parser.parse_args()

    pattern = re.compile(r'^set "::so::activity\((.+)\.(ce_in|clk)\)" \{(\S+) (\S+)\}$')
    pins = {}
    try:
        with open(args.activity) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match and match.group(1).endswith("memory.memory"):
                    sram = match.group(1).replace("\\", "")
                    pins.setdefault(sram, {})[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    except OSError as error:
        print(f"{NAME}: FAIL cannot read {args.activity}: {error}")
        return 1

    if len(pins) != args.srams:
        print(f"{NAME}: FAIL {len(pins)} SRAMs with activity found, {args.srams} expected")
        return 1

    full_rate = 2.0 * args.clock_mhz * 1e6
    faults = 0
    print(f"{NAME}: {'SRAM':58} {'ce duty':>8} {'clk toggles/s':>14} {'2 f duty':>10} {'ratio':>6}")
    for sram in sorted(pins):
        if "ce_in" not in pins[sram] or "clk" not in pins[sram]:
            print(f"{NAME}: FAIL {sram} lacks the activity of ce_in or clk")
            faults += 1
            continue
        duty = pins[sram]["ce_in"][1]
        rate = pins[sram]["clk"][0]
        expected = full_rate * duty
        ratio = rate / expected if expected > 0 else float("inf")
        print(f"{NAME}: {sram:58} {duty:8.4f} {rate:14.4g} {expected:10.4g} {ratio:6.3f}")
        if expected <= 0 or abs(ratio - 1.0) > args.tolerance:
            print(f"{NAME}: FAIL {sram}: its clock pin toggles {rate:.4g} times a second, "
                  f"not 2 x f x duty = {expected:.4g}")
            faults += 1
    if faults:
        print(f"{NAME}: FAIL {faults} of {len(pins)} SRAM clock pins do not follow their chip enable")
        return 1
    print(f"{NAME}: PASS {len(pins)} SRAM clock pins toggle at 2 x f x the duty of their chip enable, "
          f"within {100 * args.tolerance:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
