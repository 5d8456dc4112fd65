#!/usr/bin/env python3
# =============================================================================
# clock_checks.py  Clock skew, insertion, slew and crossing-skew report
# =============================================================================

"""Clock figures of the fbc block from the clock measurements.

Each measurement folder holds one corner and mode as clock_measure.tcl
writes it. Exits 0 when every figure is within its limit, 1 on a miss, and 2
when an input cannot be read.
"""

import argparse
import csv
import os
import re
import sys


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = []
        self.listed = []

    def line(self, text=""):
        print(text)

    def check(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:<34} {text}")
        if not ok:
            self.misses.append(name)

    def note(self, name, text):
        print(f"info  {name:<34} {text}")

    def open_item(self, name, text):
        print(f"open  {name:<34} {text}")
        self.listed.append(name)


# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------

TABLES = {
    "sinks.tsv": ["clock", "pin", "cell", "kind", "edge", "arrival_ps", "slew_ps"],
    "gates.tsv": ["clock", "pin", "cell", "arrival_ps", "slew_ps"],
    "clock_pins.tsv": ["clocks", "pin", "cell", "sink", "slew_ps"],
    "slew_limits.tsv": ["clock", "path", "edges", "limit_ps"],
    "crossings.tsv": ["launch_clock", "launch_pin", "capture_clock", "capture_pin", "capture_kind",
                      "launch_ps", "capture_ps", "skew_ps"],
}
NUMBERS = {"arrival_ps", "slew_ps", "limit_ps", "launch_ps", "capture_ps", "skew_ps"}


class Measure:
    def __init__(self, folder, expected_def=None):
        self.folder = folder
        done = os.path.join(folder, "measure.done")
        try:
            with open(done) as file:
                self.info = dict(line.rstrip("\n").split(None, 1) for line in file if line.strip())
        except (OSError, ValueError) as error:
            raise InputError(f"{done}: {error} (the measurement did not finish)")
        for key in ("def", "corner", "mode", "parasitics", "sinks", "crossings", "seconds"):
            if key not in self.info:
                raise InputError(f"{done}: no {key} line")
        if expected_def and os.path.realpath(self.info["def"]) != os.path.realpath(expected_def):
            raise InputError(f"{done}: measured {self.info['def']}, not {expected_def}")
        self.corner = {"slow": "ss", "fast": "ff"}.get(self.info["corner"], self.info["corner"])
        self.mode = self.info["mode"]
        self.tables = {name: self.read(name, columns) for name, columns in TABLES.items()}
        if len(self.tables["sinks.tsv"]) != int(self.info["sinks"]):
            raise InputError(f"{folder}: {len(self.tables['sinks.tsv'])} sinks, {self.info['sinks']} measured")
        if len(self.tables["crossings.tsv"]) != int(self.info["crossings"]):
            raise InputError(f"{folder}: {len(self.tables['crossings.tsv'])} crossing pairs, "
                             f"{self.info['crossings']} measured")

    def read(self, name, columns):
        path = os.path.join(self.folder, name)
        rows = []
        try:
            with open(path, newline="") as file:
                reader = csv.reader(file, delimiter="\t")
                header = next(reader, None)
                if header != columns:
                    raise InputError(f"{path}: header {header}, expected {columns}")
                for number, row in enumerate(reader, 2):
                    if len(row) != len(columns):
                        raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
                    record = dict(zip(columns, row))
                    for key in NUMBERS & record.keys():
                        record[key] = None if record[key] == "NA" else float(record[key])
                    rows.append(record)
        except OSError as error:
            raise InputError(f"{path}: {error}")
        except ValueError as error:
            raise InputError(f"{path}: {error}")
        return rows

    @property
    def label(self):
        return f"{self.mode} {self.corner}"

    def sinks(self, clock, kinds):
        rows = [row for row in self.tables["sinks.tsv"] if row["clock"] == clock and row["kind"] in kinds]
        missing = [row["pin"] for row in rows if row["arrival_ps"] is None]
        if missing:
            raise InputError(f"{self.folder}: no arrival at {len(missing)} {clock} pins, first {missing[0]}")
        return rows

    def gates(self, clock):
        return [row for row in self.tables["gates.tsv"] if row["clock"] == clock and row["arrival_ps"] is not None]


def span(rows, key="arrival_ps"):
    values = [row[key] for row in rows]
    return min(values), max(values)


def pin_range(rows, key="arrival_ps"):
    low = min(rows, key=lambda row: row[key])
    high = max(rows, key=lambda row: row[key])
    return low, high


def load(folders, expected_def):
    measures = [Measure(folder, expected_def) for folder in folders]
    for measure in measures:
        print(f"      {measure.label}: {measure.info['def']}, {measure.info['parasitics']}, "
              f"{measure.info['seconds']} s")
    return measures


def crossing_rows(measure, first, second):
    rows = measure.tables["crossings.tsv"]
    return {
        (first, second): [row for row in rows if row["launch_clock"] == first and row["capture_clock"] == second],
        (second, first): [row for row in rows if row["launch_clock"] == second and row["capture_clock"] == first],
    }


def parse_pairs(texts):
    pairs = []
    for text in texts:
        first, _, second = text.partition(":")
        if not first or not second:
            raise InputError(f"crossing {text!r} is not CLOCK:CLOCK")
        pairs.append((first, second))
    return pairs


# -----------------------------------------------------------------------------
# Skew within each domain and at crossing registers
# -----------------------------------------------------------------------------

# A skew miss of the pending list gives its figures first, in the form
# "S ps at SS and F ps at FF", and holds the measurement to them.
SKEW_ROW = re.compile(r"^(\d+(?:\.\d+)?) ps at SS and (\d+(?:\.\d+)?) ps at FF\b")


def read_skew_rows(path, prefix, clocks):
    rows = {}
    try:
        with open(path) as file:
            lines = [line.strip() for line in file]
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        for clock in clocks:
            if key == f"{prefix}skew_{clock}":
                match = SKEW_ROW.match(reason.strip())
                if not match:
                    raise InputError(f"{path}: row {key} does not begin with 'S ps at SS and F ps at FF'")
                rows[clock] = {"ss": float(match.group(1)), "ff": float(match.group(2))}
    return rows


def check_skew(args, report):
    rows_listed = read_skew_rows(args.pending, args.prefix, args.clocks)
    for measure in load(args.measure, args.def_file):
        report.line()
        report.line(f"      {measure.label}")
        for clock in args.clocks:
            rows = measure.sinks(clock, {"register", "macro", "divider"})
            if not rows:
                report.check(f"{measure.label} {clock} sinks", False, "no register clock pins")
                continue
            low, high = pin_range(rows)
            skew = high["arrival_ps"] - low["arrival_ps"]
            for kind in ("register", "macro", "divider"):
                part = [row for row in rows if row["kind"] == kind]
                if part:
                    lo, hi = span(part)
                    report.line(f"      {clock:<12} {kind:<9} {len(part):6d} pins {lo:8.1f} to {hi:8.1f} ps")
            balanced = [row for row in rows if row["kind"] != "divider"]
            if len(balanced) < len(rows) and balanced:
                lo, hi = span(balanced)
                report.note(f"{measure.label} {clock} tree skew",
                            f"{hi - lo:.1f} ps over {len(balanced)} pins without the divider registers")
            name = f"{measure.label} {clock} skew"
            text = (f"{skew:.1f} ps over {len(rows)} pins ({low['pin']} {low['arrival_ps']:.1f}, "
                    f"{high['pin']} {high['arrival_ps']:.1f}), limit {args.limit:g} ps")
            listed = rows_listed.get(clock, {}).get(measure.corner)
            if skew > args.limit and listed is not None and round(skew, 1) <= listed:
                report.open_item(name, f"{text}, listed as {args.prefix}skew_{clock} at {listed:g} ps")
            elif skew > args.limit and listed is not None:
                report.check(name, False, f"{text}, over the {listed:g} ps of row {args.prefix}skew_{clock}")
            else:
                report.check(name, skew <= args.limit, text)

        for first, second in parse_pairs(args.crossings):
            for (launch, capture), rows in crossing_rows(measure, first, second).items():
                name = f"{measure.label} {launch}->{capture}"
                if not rows:
                    report.note(name, "no crossing pairs")
                    continue
                worst = max(rows, key=lambda row: abs(row["skew_ps"]))
                low, high = span(rows, "skew_ps")
                report.check(name, abs(worst["skew_ps"]) <= args.limit,
                             f"{len(rows)} pairs, skew {low:+.1f} to {high:+.1f} ps, worst {worst['skew_ps']:+.1f} "
                             f"({worst['launch_pin']} to {worst['capture_pin']}), limit {args.limit:g} ps")
            if not any(crossing_rows(measure, first, second).values()):
                report.check(f"{measure.label} {first}/{second} pairs", False, "no crossing pairs either way")


# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------

def parse_limits(texts, count):
    limits = {}
    for text in texts:
        clock, _, values = text.partition("=")
        try:
            numbers = [float(value) for value in values.split(":")]
        except ValueError:
            raise InputError(f"limit {text!r} is not CLOCK=VALUE")
        if len(numbers) != count:
            raise InputError(f"limit {text!r} needs {count} values")
        limits[clock] = numbers
    return limits


def check_insertion(args, report):
    ceilings = parse_limits(args.ceiling, 1)
    windows = parse_limits(args.window, 2)
    for measure in load(args.measure, args.def_file):
        report.line()
        report.line(f"      {measure.label}, counted from the root port")
        report.line(f"      {'clock':<12} {'pins':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8}  "
                    f"{'gates':>6} {'gate_min':>8} {'gate_max':>8}")
        for clock, (ceiling,) in ceilings.items():
            rows = measure.sinks(clock, {"register", "macro"})
            gates = measure.gates(clock)
            if not rows:
                report.check(f"{measure.label} {clock} insertion", False, "no register clock pins")
                continue
            low, high = span(rows + gates)
            mean = sum(row["arrival_ps"] for row in rows) / len(rows)
            register_low, register_high = span(rows)
            gate_low, gate_high = span(gates) if gates else (float("nan"), float("nan"))
            report.line(f"      {clock:<12} {len(rows):6d} {register_low:8.1f} {mean:8.1f} {register_high:8.1f}  "
                        f"{len(gates):6d} {gate_low:8.1f} {gate_high:8.1f}")
            name = f"{measure.label} {clock} insertion"
            text = f"{low:.1f} to {high:.1f} ps over registers, SRAMs and clock gates, ceiling {ceiling:g} ps"
            if measure.corner == args.binding_corner:
                report.check(name, high <= ceiling, text)
            else:
                report.note(name, text + f" (binding at {args.binding_corner} only)")
            if clock in windows and measure.corner == args.binding_corner:
                lo, hi = windows[clock]
                inside = low >= lo and high <= hi
                report.note(f"{measure.label} {clock} design window",
                            f"{'inside' if inside else 'outside'} {lo:g} to {hi:g} ps "
                            f"(registers and SRAMs {register_low:.1f} to {register_high:.1f} ps)")


# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

def check_slew(args, report):
    for measure in load(args.measure, args.def_file):
        report.line()
        limits = measure.tables["slew_limits.tsv"]
        pins = [row for row in measure.tables["clock_pins.tsv"] if row["slew_ps"] is not None]
        if not pins:
            report.check(f"{measure.label} clock pins", False, "no clock pin has a slew")
            continue
        clocks = sorted({clock for row in pins for clock in row["clocks"].split(",") if clock})
        for clock in clocks:
            network = [row for row in pins if clock in row["clocks"].split(",")]
            sinks = [row for row in network if row["sink"] == "yes"]
            worst = max(network, key=lambda row: row["slew_ps"])
            text = f"worst {worst['slew_ps']:.1f} ps at {worst['pin']} over {len(network)} clock network pins"
            if sinks:
                worst_sink = max(sinks, key=lambda row: row["slew_ps"])
                text += f", {worst_sink['slew_ps']:.1f} ps at register pins"
            clock_limits = [row["limit_ps"] for row in limits if row["clock"] == clock and row["path"] == "clock"]
            if clock_limits:
                limit = min(clock_limits)
                over = [row for row in network if row["slew_ps"] > limit]
                report.check(f"{measure.label} {clock} slew", not over,
                             f"{text}, {len(over)} pins over the SDC clock-path limit of {limit:g} ps")
            else:
                report.note(f"{measure.label} {clock} slew", f"{text}, no SDC clock-path limit applies")
        for row in limits:
            if row["path"] == "design":
                report.note(f"{measure.label} design slew limit",
                            f"{row['limit_ps']:g} ps on cells or ports, not a clock-path limit")


# -----------------------------------------------------------------------------
# Crossing-skew report
# -----------------------------------------------------------------------------

def domain_rows(measure, clocks, limit):
    """Skew within each domain over every register, macro and divider register."""
    lines = [f"{'clock':<12} {'pins':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8} {'tree_ps':>8}  result"]
    for clock in clocks:
        rows = measure.sinks(clock, {"register", "macro", "divider"})
        if not rows:
            lines.append(f"{clock:<12} {0:6d}  no register clock pins")
            continue
        low, high = span(rows)
        balanced = [row for row in rows if row["kind"] != "divider"]
        tree_low, tree_high = span(balanced) if balanced else (low, high)
        dividers = len(rows) - len(balanced)
        result = "meets" if high - low <= limit else "miss"
        if dividers:
            result += f", {dividers} divider registers on their own taps"
        lines.append(f"{clock:<12} {len(rows):6d} {low:8.1f} {high:8.1f} {high - low:8.1f} "
                     f"{tree_high - tree_low:8.1f}  {result}")
    return lines


def write_crossing_report(measure, pairs, limit, path, clocks):
    with open(path + ".tmp", "w") as file:
        file.write(f"Crossing skew at {measure.corner.upper()}, {measure.mode} mode\n")
        file.write(f"Layout      {measure.info['def']}\n")
        file.write(f"Constraints {measure.info['sdc']}\n")
        file.write(f"Parasitics  {measure.info['parasitics']}\n")
        file.write("Arrivals are the midpoint of the early and late clock arrival, counted from the root port.\n")
        file.write("Skew is the capture arrival less the launch arrival.\n")
        file.write(f"Limit {limit:g} ps on the size of the skew.\n\n")
        file.write("Skew within each domain over every register and SRAM clock pin, divider registers included;\n")
        file.write("tree_ps leaves the divider registers out.\n")
        file.write("\n".join(domain_rows(measure, clocks, limit)) + "\n\n")
        for first, second in pairs:
            for (launch, capture), rows in crossing_rows(measure, first, second).items():
                file.write(f"{launch} -> {capture}: {len(rows)} pairs\n")
                file.write(f"{'launch_ps':>9} {'capture_ps':>10} {'skew_ps':>8}  {'kind':<8} launch  capture\n")
                for row in sorted(rows, key=lambda row: (-abs(row["skew_ps"]), row["launch_pin"], row["capture_pin"])):
                    file.write(f"{row['launch_ps']:9.1f} {row['capture_ps']:10.1f} {row['skew_ps']:+8.1f}  "
                               f"{row['capture_kind']:<8} {row['launch_pin']}  {row['capture_pin']}\n")
                file.write("\n")
    os.replace(path + ".tmp", path)


def check_crossing(args, report):
    pairs = parse_pairs(args.crossings)
    measures = load(args.measure, args.def_file)
    summary = [f"{'corner':<7} {'launch':<12} {'capture':<12} {'pairs':>6} {'min_ps':>8} {'max_ps':>8} "
               f"{'worst_ps':>9}  result"]
    os.makedirs(args.out_dir, exist_ok=True)
    for measure in measures:
        path = os.path.join(args.out_dir, f"crossing_skew_{measure.corner}.txt")
        write_crossing_report(measure, pairs, args.limit, path, args.clocks)
        report.line(f"      wrote {path}")
        for first, second in pairs:
            found = 0
            for (launch, capture), rows in crossing_rows(measure, first, second).items():
                found += len(rows)
                if not rows:
                    summary.append(f"{measure.corner:<7} {launch:<12} {capture:<12} {0:6d} "
                                   f"{'':>8} {'':>8} {'':>9}  no pairs")
                    continue
                low, high = span(rows, "skew_ps")
                worst = max(rows, key=lambda row: abs(row["skew_ps"]))["skew_ps"]
                ok = abs(worst) <= args.limit
                summary.append(f"{measure.corner:<7} {launch:<12} {capture:<12} {len(rows):6d} {low:+8.1f} "
                               f"{high:+8.1f} {worst:+9.1f}  {'meets' if ok else 'miss'}")
                report.check(f"{measure.corner} {launch}->{capture} crossing", ok,
                             f"{len(rows)} pairs, worst skew {worst:+.1f} ps, limit {args.limit:g} ps")
            if not found:
                report.check(f"{measure.corner} {first}/{second} crossing", False, "no crossing pairs either way")
    summary_path = os.path.join(args.out_dir, "crossing_skew_summary.txt")
    with open(summary_path, "w") as file:
        file.write(f"Crossing skew, limit {args.limit:g} ps, skew = capture arrival - launch arrival\n")
        for measure in measures:
            file.write(f"{measure.corner}: {measure.info['def']}, {measure.info['parasitics']}\n")
        file.write("\n")
        file.write("\n".join(summary) + "\n")
        for measure in measures:
            file.write(f"\nSkew within each domain at {measure.corner}, divider registers included "
                       f"(tree_ps without them)\n")
            file.write("\n".join(domain_rows(measure, args.clocks, args.limit)) + "\n")
    report.line()
    for line in summary:
        report.line(f"      {line}")
    report.line(f"      wrote {summary_path}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--measure", nargs="+", required=True, help="measurement folders")
        command.add_argument("--def", dest="def_file", help="the DEF that every measurement must be of")

    skew = commands.add_parser("skew", help="skew in each domain and at crossing registers")
    common(skew)
    skew.add_argument("--clocks", nargs="+", required=True)
    skew.add_argument("--crossings", nargs="+", required=True, help="CLOCK:CLOCK")
    skew.add_argument("--limit", type=float, required=True, help="ps")
    skew.add_argument("--pending", required=True, help="pending list, whose skew rows hold a miss to its figures")
    skew.add_argument("--prefix", default="checks-", help="start of each skew row's key, PREFIXskew_CLOCK")

    insertion = commands.add_parser("insertion", help="insertion delay per domain")
    common(insertion)
    insertion.add_argument("--ceiling", nargs="+", required=True, help="CLOCK=PS")
    insertion.add_argument("--window", nargs="*", default=[], help="CLOCK=LOW:HIGH, reported only")
    insertion.add_argument("--binding-corner", default="ss")

    slew = commands.add_parser("slew", help="clock slew against the SDC's clock-path limits")
    common(slew)

    crossing = commands.add_parser("crossing", help="crossing-skew report")
    common(crossing)
    crossing.add_argument("--crossings", nargs="+", required=True, help="CLOCK:CLOCK")
    crossing.add_argument("--limit", type=float, required=True, help="ps")
    crossing.add_argument("--out-dir", required=True)
    crossing.add_argument("--clocks", nargs="+", required=True, help="domains whose skew the report gives")

    args = parser.parse_args()
    report = Report()
    handlers = {"skew": check_skew, "insertion": check_insertion, "slew": check_slew, "crossing": check_crossing}
    try:
        handlers[args.command](args, report)
    except InputError as error:
        print(f"FAIL  {args.command}: cannot be read: {error}")
        return 2
    if report.misses:
        print(f"{args.command}: FAIL ({', '.join(report.misses)})")
        return 1
    if report.listed:
        print(f"{args.command}: pass, open items listed ({', '.join(report.listed)})")
        return 0
    print(f"{args.command}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
