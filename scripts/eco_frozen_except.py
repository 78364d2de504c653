#!/usr/bin/env python3
"""Writes the cells that the edit swept into the [frozen] except list of the change's sign-off configuration.

The list comes from the edit stage's report (section 'cells swept'), between the markers below, so that
the configuration names each removed cell of release 1.1 as the frozen check asks.
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# begin generated swept cells: scripts/eco_frozen_except.py writes this part, do not edit it by hand"
END = "# end generated swept cells"


def swept_cells(report):
    text = Path(report).read_text()
    match = re.search(r"^cells swept: (\d+)\n((?:  \S+ +\S+\n)*)", text, re.M)
    if not match:
        sys.exit(f"{report}: no section 'cells swept'")
    names = [line.split()[0] for line in match[2].splitlines()]
    if len(names) != int(match[1]):
        sys.exit(f"{report}: {match[1]} cells swept, {len(names)} listed")
    return names


def block(names):
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in sorted(names)]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the edit stage")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()
    names = swept_cells(args.report)
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{args.config}: no generated part")
    new = pattern.sub(lambda _: block(names), text)
    if args.check:
        if new != text:
            sys.exit(f"{args.config}: the swept cells differ from {args.report}; run without --check")
        print(f"{len(names)} swept cells listed")
        return
    Path(args.config).write_text(new)
    print(f"{len(names)} swept cells written to {args.config}")


if __name__ == "__main__":
    main()
