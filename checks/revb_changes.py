#!/usr/bin/env python3
"""Revision B change count: cells added, moved and resized by the ECO, as the frozen check of
each level's sign-off run counted them, summed over the levels against a ceiling."""
import argparse
import json
import sys
from pathlib import Path

KINDS = ("cells_added", "cells_moved", "cells_resized")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--max", type=int, required=True, help="ceiling on the sum over levels and kinds")
    args = parser.parse_args()

    failures = []
    total = 0
    rows = []
    for path in map(Path, args.reports):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            failures.append(("report", f"{path}: {error}"))
            continue
        level = report.get("name", path.parent.name)
        frozen = report.get("checks", {}).get("frozen")
        if frozen is None:
            failures.append(("frozen", f"{level}: the run has no frozen check ({path})"))
            continue
        if frozen.get("status") not in ("pass", "fail"):
            failures.append(("frozen", f"{level}: the frozen check ended in {frozen.get('status')!r}"))
            continue
        figures = frozen.get("figures", {})
        for kind in KINDS:
            # Sign-off gives each figure as {"value": ..., "recorded": ..., "scale": ...}.
            figure = figures.get(kind)
            value = figure.get("value") if isinstance(figure, dict) else None
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0 or value != int(value):
                failures.append(("figure", f"{level}: {kind} is {figure!r}"))
                continue
            rows.append((level, kind, int(value)))
            total += int(value)

    for level, kind, value in rows:
        print(f"{level:20s} {kind:14s} {value:6d}")
    print(f"{'all levels':20s} {'sum':14s} {total:6d} (at most {args.max})")
    if not failures and total > args.max:
        failures.append(("count", f"{total} cells added, moved and resized, over {args.max}"))
    for rule, message in failures:
        print(f"FAIL {rule}: {message}")
    if failures:
        sys.exit(1)
    print("PASS change count")


if __name__ == "__main__":
    main()
