#!/usr/bin/env python3
"""Hold the flow's slack reports to the pending list.

Each report line reads 'mode M stage S setup_wns_ps X setup_tns_ps Y hold_wns_ps Z hold_tns_ps W'.
A negative setup or hold figure needs a pending row keyed slack/LEVEL/STAGE/MODE/KIND; a row
whose figure is no longer negative is reported so that it can go. A missing or unparsed report,
or a row with no report behind it, fails.
"""

import argparse
import re
import sys

LINE = re.compile(r"^mode (\w+) stage (\w+) setup_wns_ps (\S+) setup_tns_ps (\S+) "
                  r"hold_wns_ps (\S+) hold_tns_ps (\S+)\s*$")


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []
    seen = set()
    for path in args.reports:
        try:
            lines = [line for line in open(path) if line.strip()]
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        if not lines:
            failures.append(f"{path}: empty report")
        for line in lines:
            match = LINE.match(line)
            if not match:
                failures.append(f"{path}: unparsed line: {line.strip()}")
                continue
            mode, stage = match.group(1), match.group(2)
            figures = {"setup": float(match.group(3)), "hold": float(match.group(5))}
            for kind, wns in figures.items():
                key = f"slack/{args.level}/{stage}/{mode}/{kind}"
                seen.add(key)
                if wns < 0 and key not in pending:
                    failures.append(f"{key}: {wns} ps and no pending row")
                elif wns >= 0 and key in pending:
                    print(f"note: {key}: {wns} ps, so the pending row can go")
                print(f"{key} {wns} ps {'open' if wns < 0 else 'met'}")

    prefix = f"slack/{args.level}/"
    for key in sorted(pending):
        if key.startswith(prefix) and key not in seen:
            failures.append(f"{key}: pending row with no report behind it")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAIL {len(failures)} slack items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
