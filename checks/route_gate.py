#!/usr/bin/env python3
# =============================================================================
# route_gate.py  Routed-stage gate: router markers, wiring, slack, budgets
# =============================================================================

import argparse
import re
import sys

# Figures of the stage report that must be exactly zero
ZERO_FIGURES = ["route_violations", "violations_after_fill", "antennas", "wiring_faults", "unrouted_nets",
                "unpowered_pins"]

# Gcell edges over capacity at the first global route and after repair
OVERFLOW_FIGURES = ["global_route_overflow", "repaired_route_overflow"]

# Counts that an overflow row of the pending list records, after repair and
# at the first global route, in that order
OVERFLOW_ROW = re.compile(r"^(\d+) gcell edges? one track over after .*? repair \((\d+) at its first global route\)")

SLACK_HEADER = re.compile(r"^mode\s+group\s+scene\s+check\s+wns_ps\s+tns_ps\s+ends$")
SLACK_LINE = re.compile(r"^(func|shift)\s+(.+?)\s+(\S+)\s+(setup|hold)\s+(-?[\d.]+|none)\s+(-?[\d.]+|none)\s+(\d+)$")
BUDGET_HEADER = re.compile(r"^clock\s+sinks\s+min_ps\s+mean_ps\s+max_ps\s+skew_ps\s+budget_ps\s+result$")
BUDGET_LINE = re.compile(r"^(clk_\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+(\w+)$")


class Unreadable(Exception):
    pass


def read_pending(path):
    """Names of the rows, and the counts of each overflow row by figure."""
    names = set()
    overflow = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            names.add(parts[0])
            if parts[0].endswith("route_overflow"):
                match = OVERFLOW_ROW.match(parts[1] if len(parts) > 1 else "")
                if not match:
                    raise Unreadable(f"row {parts[0]} of {path} gives no counts after repair and at the first "
                                     f"global route")
                overflow[parts[0]] = {"repaired_route_overflow": int(match.group(1)),
                                      "global_route_overflow": int(match.group(2))}
    return names, overflow


def read_report(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    figures = {}
    slacks = []
    budgets = []
    section = None
    for line in lines:
        text = line.strip()
        if SLACK_HEADER.match(text):
            section = "slack"
            continue
        if BUDGET_HEADER.match(text):
            section = "budget"
            continue
        if not text:
            section = None
            continue
        if section == "slack":
            match = SLACK_LINE.match(text)
            if not match:
                raise Unreadable(f"slack line not understood: {text}")
            slacks.append(match.groups())
            continue
        if section == "budget":
            match = BUDGET_LINE.match(text)
            if not match:
                raise Unreadable(f"latency line not understood: {text}")
            budgets.append(match.groups())
            continue
        parts = text.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    for name in ZERO_FIGURES:
        if name not in figures:
            raise Unreadable(f"no figure {name}")
    if not slacks:
        raise Unreadable("no slack table")
    if not budgets:
        raise Unreadable("no clock latency table")
    return figures, slacks, budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--route-report", required=True, help="report of the route stage, for its overflow")
    parser.add_argument("--prefix", default="flow-",
                        help="start of each item's name, which is its key in the pending list; a derivative has its own")
    args = parser.parse_args()

    try:
        pending, overflow_rows = read_pending(args.pending)
        figures, slacks, budgets = read_report(args.report)
        route_figures, _, _ = read_report(args.route_report)
        for name in OVERFLOW_FIGURES:
            if not re.fullmatch(r"\d+", route_figures.get(name, "")):
                raise Unreadable(f"no figure {name} in {args.route_report}")
    except (OSError, Unreadable) as error:
        print(f"route gate: {args.report}, {args.route_report} or {args.pending} cannot be read: {error}")
        return 2

    misses = 0
    listed = 0

    def show(status, name, text):
        nonlocal misses, listed
        if status == "open":
            listed += 1
        elif status == "FAIL":
            misses += 1
        print(f"{status:5} {name:34} {text}")

    def judge(name, ok, text):
        show("pass" if ok else "open" if name in pending else "FAIL", name, text)

    # Each overflow figure is held to the count that its row records
    key = f"{args.prefix}route_overflow"
    row = overflow_rows.get(key)
    for name in OVERFLOW_FIGURES:
        value = int(route_figures[name])
        if value == 0:
            show("pass", key, f"{name} 0 gcell edges")
        elif row is None:
            show("FAIL", key, f"{name} {value} gcell edges (must be 0, no row in {args.pending})")
        elif value <= row[name]:
            show("open", key, f"{name} {value} gcell edges, at or under the row's {row[name]}")
        else:
            show("FAIL", key, f"{name} {value} gcell edges, over the row's {row[name]}")

    for name in ZERO_FIGURES:
        value = int(figures[name])
        judge(f"{args.prefix}{name}", value == 0, f"{value} (must be 0)")

    for mode, group, scene, check, wns, tns, ends in slacks:
        if wns == "none":
            judge(f"{args.prefix}slack", False, f"{mode} {group} {scene} {check}: no paths")
            continue
        judge(f"{args.prefix}slack", float(wns) >= 0.0,
              f"{mode} {group} {scene} {check} {float(wns):+.1f} ps over {ends} endpoints")

    for clock, sinks, low, mean, high, skew, budget, result in budgets:
        judge(f"{args.prefix}latency", result == "meets", f"{clock} {low} to {high} ps against {budget}")

    print(f"route gate: {'FAIL' if misses else 'pass'} ({misses} misses, {listed} open items listed in "
          f"{args.pending}) on {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
