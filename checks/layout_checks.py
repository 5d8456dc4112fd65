#!/usr/bin/env python3
# =============================================================================
# layout_checks.py  SLVT share, outline, utilization and region density
# =============================================================================

"""Layout figures of the fbc block from layout dumps.

Exits 0 when every figure is within its limit, 1 on a miss, and 2 when an
input cannot be read.
"""

import argparse
import json
import sys

# LEF classes that are no logic
SPACER = "CORE_SPACER"
WELLTAP = "CORE_WELLTAP"
BLOCK = "BLOCK"
PLACED = {"PLACED", "FIXED", "FIRM", "COVER", "LOCKED", "SUGGESTED"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = []

    def line(self, text=""):
        print(text)

    def check(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:<26} {text}")
        if not ok:
            self.misses.append(name)

    def note(self, name, text):
        print(f"info  {name:<26} {text}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_dump(path):
    layout = {"die": None, "core": None, "regions": {}, "insts": [], "def": None}
    count = None
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "def":
                    layout["def"] = fields[1]
                elif kind == "die":
                    values = [float(v) for v in fields[1:]]
                    layout["die"] = list(zip(values[0::2], values[1::2]))
                elif kind == "core":
                    layout["core"] = [float(v) for v in fields[1:5]]
                elif kind == "region":
                    layout["regions"].setdefault(fields[1], []).append([float(v) for v in fields[2:6]])
                elif kind == "inst" and len(fields) == 13:
                    layout["insts"].append({
                        "name": fields[1],
                        "master": fields[2],
                        "type": fields[3],
                        "status": fields[4],
                        "box": [float(v) for v in fields[5:9]],
                        "halo": [float(v) for v in fields[9:13]],
                    })
                elif kind == "end":
                    count = int(fields[1])
                else:
                    raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error}")
    if count is None or count != len(layout["insts"]):
        raise InputError(f"{path}: cut off ({len(layout['insts'])} instances, end line {count})")
    if layout["die"] is None or layout["core"] is None:
        raise InputError(f"{path}: no die or core line")
    return layout


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def is_logic(inst):
    return inst["type"] not in (SPACER, WELLTAP, BLOCK)


def placed(layout):
    return [inst for inst in layout["insts"] if inst["status"] in PLACED]


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

def check_slvt(args, report):
    layout = read_dump(args.dump)
    cells = placed(layout)
    unplaced = len(layout["insts"]) - len(cells)
    standard = [inst for inst in cells if inst["type"] != BLOCK]
    logic = [inst for inst in standard if is_logic(inst)]
    if not logic:
        raise InputError(f"{args.dump}: no placed logic cells")

    def share(insts):
        slvt = sum(1 for inst in insts if inst["master"].endswith(args.suffix))
        return slvt, len(insts), 100.0 * slvt / len(insts)

    slvt, total, percent = share(logic)
    all_slvt, all_total, all_percent = share(standard)
    report.line(f"      layout {layout['def']}")
    report.line(f"      {total} logic cells, {len(standard) - total} fill, tap and decap cells, "
                f"{len(cells) - len(standard)} macros, {unplaced} unplaced instances")
    for flavor, suffix in (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")):
        count = sum(1 for inst in logic if inst["master"].endswith(suffix))
        report.line(f"      {flavor:<5} {count:7d} logic cells  {100.0 * count / total:5.1f}%")
    report.note("slvt with physical cells", f"{all_slvt} of {all_total} cells, {all_percent:.1f}%")
    report.check("slvt share", percent <= args.limit and unplaced == 0,
                 f"{slvt} of {total} logic cells, {percent:.1f}%, limit {args.limit:g}%"
                 + (f", {unplaced} instances unplaced" if unplaced else ""))


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

def rectangle(points):
    corners = points[:-1] if len(points) > 1 and points[0] == points[-1] else points
    if len(corners) != 4:
        return None
    xs = sorted({x for x, y in corners})
    ys = sorted({y for x, y in corners})
    if len(xs) != 2 or len(ys) != 2:
        return None
    return [xs[0], ys[0], xs[1], ys[1]]


def utilization(layout):
    core = area(layout["core"])
    content = sum(area(inst["box"]) for inst in layout["insts"] if inst["type"] not in (SPACER, WELLTAP))
    taps = sum(area(inst["box"]) for inst in layout["insts"] if inst["type"] == WELLTAP)
    return 100.0 * content / core, 100.0 * (content + taps) / core, core


def check_outline(args, report):
    for role, path in (("start", args.start), ("final", args.final)):
        layout = read_dump(path)
        die = rectangle(layout["die"])
        report.line(f"      {role} layout {layout['def']}")
        if die is None:
            report.check(f"{role} die rectangle", False, f"die outline has corners {layout['die']}")
            continue
        width = die[2] - die[0]
        height = die[3] - die[1]
        ratio = width / height
        error = 100.0 * (ratio / args.aspect - 1.0)
        report.check(f"{role} die aspect", abs(error) <= args.aspect_tolerance,
                     f"die {width:.3f} x {height:.3f} um, width over height {ratio:.4f}, "
                     f"{error:+.2f}% from {args.aspect:g}, tolerance {args.aspect_tolerance:g}%")
        logic, with_taps, core = utilization(layout)
        if role == "start":
            report.check("start utilization", abs(logic - args.utilization) <= args.utilization_tolerance,
                         f"{logic:.2f}% of a core of {core:.0f} um2, target {args.utilization:g} "
                         f"+/- {args.utilization_tolerance:g} points")
        else:
            report.note("final utilization", f"{logic:.2f}% of a core of {core:.0f} um2 without taps, "
                        f"{with_taps:.2f}% with them, fill and decap left out")


# -----------------------------------------------------------------------------
# Density per region
# -----------------------------------------------------------------------------

def region_density(layout, box):
    free = area(box)
    content = 0.0
    for inst in layout["insts"]:
        if inst["status"] not in PLACED:
            continue
        cell = inst["box"]
        if inst["type"] == BLOCK:
            halo = inst["halo"]
            blocked = [cell[0] - halo[0], cell[1] - halo[1], cell[2] + halo[2], cell[3] + halo[3]]
            free -= overlap(box, blocked)
        elif inst["type"] == WELLTAP:
            free -= overlap(box, cell)
        elif inst["type"] != SPACER:
            content += overlap(box, cell)
    return (100.0 * content / free if free > 0 else float("inf")), content, free


def check_density(args, report):
    try:
        with open(args.regions) as file:
            plan = json.load(file)
        boxes = {f"fence {name}": box for name, box in plan["fences"].items()}
        boxes.update({f"region {name}": box for name, box in plan["zones"].items()})
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{args.regions}: {error}")
    if not boxes:
        raise InputError(f"{args.regions}: no regions")

    for role, path in (("global placement", args.global_place), ("final", args.final)):
        layout = read_dump(path)
        report.line(f"      {role} layout {layout['def']}")
        unplaced = sum(1 for inst in layout["insts"] if is_logic(inst) and inst["status"] not in PLACED)
        if unplaced:
            report.check(f"{role} placed", False, f"{unplaced} logic cells unplaced")

        # Fences still in the database must be the ones of the plan
        for name, rects in sorted(layout["regions"].items()):
            key = f"fence {name}"
            same = key in boxes and len(rects) == 1 and all(
                abs(a - b) < 0.002 for a, b in zip(rects[0], boxes[key]))
            if not same:
                report.check(f"{role} fence {name}", False,
                             f"box {rects} in the DEF, {boxes.get(key)} in the plan")

        worst = 0.0
        worst_name = ""
        for name, box in sorted(boxes.items()):
            density, content, free = region_density(layout, box)
            if density > worst:
                worst, worst_name = density, name
            report.line(f"      {name:<24} {density:5.1f}%  {content:9.1f} of {free:9.1f} um2")
        # The limit sizes the regions from their contents, so it is judged
        # at global placement. Repair, hold buffers and the clock trees add
        # to the final layout, whose densities are reported alone.
        if role == "final":
            report.line(f"      final density: worst {worst:.1f}% ({worst_name}), reported, not judged")
        else:
            report.check(f"{role} density", worst <= args.limit,
                         f"worst {worst:.1f}% ({worst_name}), limit {args.limit:g}%")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="SLVT share of the logic cells")
    slvt.add_argument("--dump", required=True)
    slvt.add_argument("--limit", type=float, required=True, help="percent")
    slvt.add_argument("--suffix", default="_SL")

    outline = commands.add_parser("outline", help="die aspect and utilization")
    outline.add_argument("--start", required=True, help="dump of the floorplan")
    outline.add_argument("--final", required=True)
    outline.add_argument("--aspect", type=float, required=True)
    outline.add_argument("--aspect-tolerance", type=float, required=True, help="percent")
    outline.add_argument("--utilization", type=float, required=True, help="percent")
    outline.add_argument("--utilization-tolerance", type=float, required=True, help="points")

    density = commands.add_parser("density", help="cell density per region")
    density.add_argument("--regions", required=True)
    density.add_argument("--global-place", required=True)
    density.add_argument("--final", required=True)
    density.add_argument("--limit", type=float, required=True, help="percent")

    args = parser.parse_args()
    report = Report()
    try:
        {"slvt": check_slvt, "outline": check_outline, "density": check_density}[args.command](args, report)
    except InputError as error:
        print(f"FAIL  {args.command}: cannot be read: {error}")
        return 2
    if report.misses:
        print(f"{args.command}: FAIL ({', '.join(report.misses)})")
        return 1
    print(f"{args.command}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
