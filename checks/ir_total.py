#!/usr/bin/env python3
"""Static IR drop of a partition and the top added together."""

import argparse
import json
import sys
from pathlib import Path

# The specification's 3% at 1.25 times the workload's power, taken at the
# workload's power, since static drop scales with current.
LIMIT_PCT = 3.0 / 1.25

LEVELS = ("eq_partition", "rewa_eq")


def worst_drop(report_path):
    """Return (pct, mv) of one level's run, or raise ValueError."""
    if not report_path.is_file():
        raise ValueError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in ("ir_drop_pct", "ir_drop_mv") if name not in figures]
    if missing:
        raise ValueError(f"{report_path} has no {' or '.join(missing)}")
    return float(figures["ir_drop_pct"]), float(figures["ir_drop_mv"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff", type=Path,
                        help="folder that holds each level's sign-off run")
    parser.add_argument("--out", default="build/checks/ir_total.txt", type=Path)
    args = parser.parse_args()

    lines = []
    total_pct = 0.0
    total_mv = 0.0
    failed = False
    for level in LEVELS:
        try:
            pct, mv = worst_drop(args.runs / level / "report.json")
        except ValueError as error:
            lines.append(f"{level:<14} FAIL: {error}")
            failed = True
            continue
        lines.append(f"{level:<14} {pct:6.3f} %  {mv:7.2f} mV")
        total_pct += pct
        total_mv += mv

    if failed:
        lines.append("FAIL: a level's drop is missing")
    else:
        lines.append(f"{'sum':<14} {total_pct:6.3f} %  {total_mv:7.2f} mV  (limit {LIMIT_PCT:.2f} %)")
        if total_pct > LIMIT_PCT:
            lines.append("FAIL: the levels' drops add up to more than the limit")
            failed = True
        else:
            lines.append("PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
