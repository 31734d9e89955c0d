#!/usr/bin/env python3
"""Read a sign-off run's verdict for a make target.

The sign-off command leaves its exit status at 0 for an open item, so the
target reads the verdict itself: the last line of the run's log, and the
report's verdict and failed items. With --verdict PASS the run must end in
SIGNOFF PASS. With --verdict OPEN it must end in SIGNOFF OPEN, its failed
items must be exactly the --open items, each carried by the pending list,
and the configuration's rows in the pending list must be exactly those
items, so that a second failure, or a second row that hides one, fails.

Anything missing or unread fails.
"""

import argparse
import json
import sys


def fail(message):
    print(f"signoff_verdict: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the sign-off run")
    parser.add_argument("--report", required=True, help="its report.json")
    parser.add_argument("--pending", required=True, help="the project's pending list")
    parser.add_argument("--config", required=True, help="configuration name")
    parser.add_argument("--verdict", required=True, choices=["PASS", "OPEN"])
    parser.add_argument("--open", action="append", default=[], metavar="CHECK:ITEM",
                        help="an item that must be open (with --verdict OPEN)")
    args = parser.parse_args()

    if args.verdict == "PASS" and args.open:
        fail("--open goes with --verdict OPEN only")
    if args.verdict == "OPEN" and not args.open:
        fail("--verdict OPEN needs the items that must be open")

    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail(f"no log: {error}")
    if not lines:
        fail(f"{args.log} is empty")
    last = lines[-1]
    if not last.startswith(f"SIGNOFF {args.verdict} "):
        fail(f"the run ended '{last}', SIGNOFF {args.verdict} wanted")

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report: {error}")
    if report.get("name") != args.config:
        fail(f"the report is of {report.get('name')}, not {args.config}")
    if report.get("verdict") != args.verdict:
        fail(f"the report's verdict is {report.get('verdict')}, {args.verdict} wanted")
    if report.get("not_run"):
        fail(f"checks not run: {report['not_run']}")

    failed = []
    for check, result in report.get("checks", {}).items():
        for item in result.get("items", []):
            if item.get("status") == "fail":
                failed.append((f"{check}:{item.get('name')}", item.get("pending")))
        if result.get("status") == "fail" and not any(
                item.get("status") == "fail" for item in result.get("items", [])):
            failed.append((f"{check}:*", None))

    if args.verdict == "PASS":
        if failed:
            fail(f"failed items in a passing report: {', '.join(name for name, _ in failed)}")
        print(f"signoff_verdict: PASS {args.config} SIGNOFF PASS")
        return

    names = sorted(name for name, _ in failed)
    wanted = sorted(args.open)
    if names != wanted:
        fail(f"open items {', '.join(names) or 'none'}, only {', '.join(wanted)} allowed")
    unpended = [name for name, pending in failed if not pending]
    if unpended:
        fail(f"failed without a pending row: {', '.join(unpended)}")

    rows = []
    try:
        with open(args.pending) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key = line.split()[0]
                if key.startswith(f"{args.config}:"):
                    rows.append(key[len(args.config) + 1:])
    except OSError as error:
        fail(f"no pending list: {error}")
    if sorted(rows) != wanted:
        fail(f"pending rows of {args.config}: {', '.join(sorted(rows)) or 'none'}; "
             f"only {', '.join(wanted)} allowed")
    print(f"signoff_verdict: PASS {args.config} SIGNOFF OPEN with {', '.join(wanted)} "
          "as its open items and pending rows")


if __name__ == "__main__":
    main()
