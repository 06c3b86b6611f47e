import argparse
import json
import math
import sys
from pathlib import Path

LIMIT_PERCENT = 3.0    # added and moved instances, of the routed base's cells
COUNTED = ["cells_added", "cells_moved"]


def fail(message):
    print(f"FAIL {message}")
    print("ECO COUNT FAIL")
    return 1


def whole_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value) \
        and value >= 0 and value == int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--base-figures", required=True, help="figures of the routed base database, from flow/targets.tcl")
    args = parser.parse_args()

    # FROZEN FIGURES
    # The frozen check keeps each figure as {"value": N, ...} under checks.frozen.figures
    try:
        report = json.loads(Path(args.report).read_text(encoding="utf-8"))
    except (OSError, ValueError) as error:
        return fail(f"no readable report at {args.report}: {error}")
    frozen = report.get("checks", {}).get("frozen") if isinstance(report, dict) else None
    if not isinstance(frozen, dict):
        return fail(f"{args.report} has no frozen check")
    counts = {}
    for name in COUNTED:
        figure = frozen.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not whole_number(value):
            return fail(f"{name} missing from the frozen check in {args.report} (found {figure!r})")
        counts[name] = int(value)

    # BASE CELLS
    # Taps, fill and decap have no signal pins and are not counted
    try:
        lines = Path(args.base_figures).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        return fail(f"no base figures: {error}")
    pairs = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            return fail(f"unparsed line {number} of {args.base_figures}: {line.strip()}")
        pairs[words[0]] = words[1]
    try:
        cells = int(pairs["cells"])
    except (KeyError, ValueError):
        return fail(f"no cell count in {args.base_figures}")
    if cells <= 0:
        return fail(f"{args.base_figures} gives {cells} cells")

    # VERDICT
    changed = sum(counts.values())
    limit = LIMIT_PERCENT / 100 * cells
    verdict = "PASS" if changed <= limit else "FAIL"
    print(f"ran: {args.report} against the base's cells in {args.base_figures}")
    for name, value in counts.items():
        print(f"{name:<16} {value}")
    print(f"{'base_cells':<16} {cells}")
    print(f"{'added_or_moved':<16} {changed} ({100 * changed / cells:.2f}% of the base's cells)")
    print(f"{'limit':<16} {limit:.0f} ({LIMIT_PERCENT:.0f}% of the base's cells)")
    print(f"ECO COUNT {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
