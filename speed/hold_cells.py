#!/usr/bin/env python3
"""Groups the hold cells that a repair added, by endpoint group and mode (speed grade).

Reads the tables that speed/hold_cells.tcl writes for the database before a repair and the
one after it, and prints a plain-text report: the cells that the repair added, by endpoint
group (SRAM inputs, port registers, track store, the rest) and mode (shift paths end on a
scan flop's SI pin, functional paths on any other pin), the slack that their endpoints had
before and have after, the skew between launch and capture on each group, and the cells
chosen with their delay. Times are the flow's, at FF, in ps.

Usage: hold_cells.py BEFORE_DIR AFTER_DIR --margin PS [--uncertainty PS] [--label TEXT]
"""
import argparse
import collections
import csv
import statistics
import sys

GROUPS = ("SRAM inputs", "port registers", "track store", "rest")
MODES = ("func", "shift")


def load(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"hold_cells.py: {path} holds no rows")
    return rows


def number(text):
    return None if text == "-" else float(text)


def worst_by_endpoint(rows):
    """One row for each endpoint, its worst over the clocks that time it."""
    worst = {}
    for row in rows:
        kept = worst.get(row["endpoint"])
        if kept is None or float(row["slack_ps"]) < float(kept["slack_ps"]):
            worst[row["endpoint"]] = row
    return worst


def classify(endpoint, startpoint):
    """Endpoint group and mode of a hold path."""
    mode = "shift" if endpoint.endswith("/SI") else "func"
    if "u_macro/" in endpoint:
        group = "SRAM inputs"
    elif "/" not in endpoint or "/" not in startpoint:
        group = "port registers"
    elif endpoint.startswith("u_track_store."):
        group = "track store"
    else:
        group = "rest"
    return group, mode


def skew(row, uncertainty):
    """Capture minus launch clock arrival after the CRPR credit, in ps; None at a port.

    The tool's clock skew is launch minus capture arrival, plus the CRPR credit, less the
    hold uncertainty; a positive result here takes hold slack away."""
    if "/" not in row["startpoint"] or "/" not in row["endpoint"]:
        return None
    return -float(row["clk_skew_ps"]) - uncertainty


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--margin", type=float, required=True, help="the repair's hold margin, ps")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty, ps")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    before_cells = load(f"{args.before}/cells.tsv")
    after_cells = load(f"{args.after}/cells.tsv")
    before_ends = worst_by_endpoint(load(f"{args.before}/endpoints.tsv"))
    after_ends = worst_by_endpoint(load(f"{args.after}/endpoints.tsv"))

    known = {row["cell"] for row in before_cells}
    added = [row for row in after_cells if row["cell"] not in known]
    untimed = [row for row in added if row["endpoint"] == "-"]
    if untimed:
        sys.exit(f"hold_cells.py: {len(untimed)} added cells lie on no hold path, "
                 f"first {untimed[0]['cell']}")

    out = []
    out.append(f"Hold cells added by the repair {args.label}".rstrip())
    out.append(f"before: {args.before}  after: {args.after}  margin: {args.margin} ps")
    out.append(f"hold cells before {len(before_cells)}, after {len(after_cells)}, added {len(added)}")
    out.append("")

    # cells and endpoints by group and mode
    by_key = collections.defaultdict(list)
    for row in added:
        by_key[classify(row["endpoint"], row["startpoint"])].append(row)
    out.append("Added cells by endpoint group and mode")
    out.append(f"{'group':16} {'mode':6} {'cells':>6} {'ends':>6} {'ends below margin before':>24} "
               f"{'slack before min/med/max':>26} {'slack after min/med/max':>25}")
    totals = collections.Counter()
    for group in GROUPS:
        for mode in MODES:
            rows = by_key.get((group, mode), [])
            if not rows:
                continue
            ends = sorted({row["endpoint"] for row in rows})
            slack_before = [number(before_ends[end]["slack_ps"]) if end in before_ends else None
                            for end in ends]
            below = sum(1 for value in slack_before if value is not None and value < args.margin)
            slack_after = [number(after_ends[end]["slack_ps"]) if end in after_ends else None
                           for end in ends]
            out.append(f"{group:16} {mode:6} {len(rows):6d} {len(ends):6d} {below:24d} "
                       f"{spread(slack_before):>26} {spread(slack_after):>25}")
            totals["cells"] += len(rows)
            totals["ends"] += len(ends)
            totals["below"] += below
    out.append(f"{'total':16} {'':6} {totals['cells']:6d} {totals['ends']:6d} {totals['below']:24d}")
    out.append("(an endpoint with no slack before or after held 30 ps or more then)")
    out.append("")

    # slack before, in bins, of the endpoints that received cells
    bins = collections.Counter()
    for row in added:
        end = before_ends.get(row["endpoint"])
        value = None if end is None else float(end["slack_ps"])
        bins["30 and more" if value is None else f"{int(value // 2) * 2:2d} to {int(value // 2) * 2 + 2:2d}"] += 1
    out.append("Added cells by their endpoint's slack before the repair, ps")
    for name in sorted(bins, key=lambda text: (text == "30 and more", text)):
        out.append(f"  {name:12} {bins[name]:6d}")
    out.append("")

    # the cells chosen and their delay
    out.append("Cells chosen, with their delay at FF (rise, ps: min / median / max)")
    masters = collections.defaultdict(list)
    for row in added:
        masters[row["master"]].append(float(row["delay_ps"]))
    for master, delays in sorted(masters.items(), key=lambda item: -len(item[1])):
        out.append(f"  {master:24} {len(delays):6d}  {spread(delays)}")
    out.append("")

    # skew on each group: every endpoint within the report's window before the repair
    out.append("Skew, capture minus launch clock arrival after CRPR, on endpoints below 30 ps "
               "before the repair (ps: min / median / max)")
    skews = collections.defaultdict(list)
    slacks = collections.defaultdict(list)
    for row in before_ends.values():
        key = classify(row["endpoint"], row["startpoint"])
        skews[key].append(skew(row, args.uncertainty))
        slacks[key].append(float(row["slack_ps"]))
    out.append(f"{'group':16} {'mode':6} {'ends':>6} {'below margin':>13} {'skew':>22} {'slack':>22}")
    for group in GROUPS:
        for mode in MODES:
            key = (group, mode)
            if key not in slacks:
                continue
            below = sum(1 for value in slacks[key] if value < args.margin)
            out.append(f"{group:16} {mode:6} {len(slacks[key]):6d} {below:13d} "
                       f"{spread(skews[key]):>22} {spread(slacks[key]):>22}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
