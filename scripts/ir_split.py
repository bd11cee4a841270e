#!/usr/bin/env python3
# =============================================================================
# ir_split.py
# Slice and top static IR drop added per rail
# =============================================================================

import argparse
import json
import sys

RAILS = ("VDD", "VSS")
TOTAL_LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL  ir_split       {message}")
    sys.exit(1)


def number(value, name, path):
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f"{name} in {path} is not a number ({value!r})")


def level_drops(path, design):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    if report.get("name") != design:
        fail(f"{path} is the report of {report.get('name')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        fail(f"{path} has no ir check")
    # An open check ran and failed under a pending row
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"the ir check in {path} did not run ({check.get('status')})")

    figures = dict(report.get("figures", {}))
    for name, entry in check.get("figures", {}).items():
        figures.setdefault(name, entry.get("value") if isinstance(entry, dict) else entry)

    # A per-rail figure is used where the report gives one
    drops = {}
    for rail in RAILS:
        for name in (f"ir_drop_{rail}_pct", f"ir_drop_pct_{rail}"):
            if name in figures:
                drops[rail] = (number(figures[name], name, path), f"figure {name}")

    # The worst rail stands for a rail that has no figure of its own, which
    # can only overstate the sum.
    worst = figures.get("ir_drop_pct")
    for rail in RAILS:
        if rail not in drops:
            if worst is None:
                fail(f"{path} gives no drop for {rail} and no ir_drop_pct")
            drops[rail] = (number(worst, "ir_drop_pct", path), "figure ir_drop_pct, worst rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds the slice's and the top's static IR drop per rail.")
    parser.add_argument("--slice", default="build/signoff/wcb_slice/report.json")
    parser.add_argument("--top", default="build/signoff/wcb_top/report.json")
    parser.add_argument("--slice-design", default="wcb_slice")
    parser.add_argument("--top-design", default="wcb_top")
    parser.add_argument("--limit", type=float, default=TOTAL_LIMIT_PCT, help="total drop per rail, in percent")
    options = parser.parse_args()

    slice_drops = level_drops(options.slice, options.slice_design)
    top_drops = level_drops(options.top, options.top_design)

    print(f"      {'rail':<6} {'slice (%)':>10} {'top (%)':>10} {'total (%)':>10}   source")
    failed = []
    for rail in RAILS:
        slice_pct, slice_source = slice_drops[rail]
        top_pct, top_source = top_drops[rail]
        total = slice_pct + top_pct
        print(f"      {rail:<6} {slice_pct:>10.3f} {top_pct:>10.3f} {total:>10.3f}   "
              f"slice {slice_source}, top {top_source}")
        if total > options.limit:
            failed.append(f"{rail} {total:.3f}%")

    if failed:
        fail(f"over {options.limit:.2f}%: {', '.join(failed)}")
    print(f"PASS  ir_split       every rail within {options.limit:.2f}%")


if __name__ == "__main__":
    main()
