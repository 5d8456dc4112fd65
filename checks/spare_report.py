#!/usr/bin/env python3
# =============================================================================
# spare_report.py  Spare cells by function and region, used and free
# =============================================================================

import argparse
import collections
import json
import re
import sys

NAME = re.compile(r"^spare_(\w+?)_(\d+)_(tie|[a-z0-9]+?)(?:_(\d+))?$")


class Unreadable(Exception):
    pass


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
    if not directions:
        raise Unreadable("no MACRO in the LEF files")
    return directions


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise Unreadable(f"{path} lacks UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        cells[name] = (match.group(2), location)
    pins = {}
    for entry in re.split(r"\n\s*-\s+", nets.group(1)):
        words = entry.split()
        if not words:
            continue
        net = words[0].replace("\\", "")
        body = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(instance.replace("\\", ""), pin)] = net
    return cells, pins


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description="Spare cells by function and region, used and free")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--regions", required=True, help="regions.json of the floorplan")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--group", required=True, help="SPARE_GROUP: function, cell with @ for the threshold, count")
    parser.add_argument("--tie-pin", default="L")
    parser.add_argument("--min-groups", type=int, default=4)
    parser.add_argument("--skip-fences", default="^$", help="fences that hold no group")
    parser.add_argument("--start", help="DEF of the base: a spare free there and used here is listed as taken")
    args = parser.parse_args()

    try:
        directions = read_lef_pins(args.lefs)
        cells, pins = read_def(args.def_path)
        with open(args.regions) as handle:
            layout = json.load(handle)
        fences = layout["fences"]
        words = args.group.split()
        if len(words) % 3:
            raise Unreadable("--group is not in threes")
        plan = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"spare_report: cannot read the inputs: {error}")
        return 2

    failures = []
    groups = collections.defaultdict(dict)
    for name, (master, location) in cells.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            failures.append(f"{name}: name outside the spare pattern")
            continue
        region, index, function, copy = match.groups()
        groups[(region, index)][name] = (function, master, location)

    if not groups:
        print("spare_report: no spare cell in the DEF")
        return 1

    # Per cell: its tie, its inputs and output, and its place
    table = collections.Counter()
    used_list = []
    outside = 0
    for (region, index), members in sorted(groups.items()):
        tag = f"spare_{region}_{index}"
        tie = f"{tag}_tie"
        tie_net = pins.get((tie, args.tie_pin))
        if tie not in members:
            failures.append(f"{tag}: no tie cell")
        expected = collections.Counter({function: count for function, (cell, count) in plan.items()})
        found = collections.Counter(function for function, master, location in members.values() if function != "tie")
        if found != expected:
            failures.append(f"{tag}: holds {dict(found)}, the plan {dict(expected)}")
        for name, (function, master, location) in sorted(members.items()):
            if location is None:
                failures.append(f"{name}: not placed")
                continue
            if region in fences and not inside(location, fences[region]):
                outside += 1
            if function == "tie":
                continue
            cell, count = plan.get(function, ("", 0))
            pattern = re.escape(cell).replace("@", "(L|R|SL)")
            if not re.fullmatch(pattern, master):
                failures.append(f"{name}: {master} is not {cell}")
            if master not in directions:
                failures.append(f"{name}: no LEF for {master}")
                continue
            flop = master.startswith("SDFH")
            inputs = [pin for pin, way in directions[master].items() if way == "INPUT"]
            outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
            if flop:
                inputs = ["D"]
                for pin in ("CLK", "SE", "SI"):
                    if (name, pin) not in pins:
                        failures.append(f"{name}: {pin} is open")
            # A used spare may keep some inputs on its tie as constants
            tied = [pin for pin in inputs if tie_net and pins.get((name, pin)) == tie_net]
            driven = [pin for pin in inputs if (name, pin) in pins and pins.get((name, pin)) != tie_net]
            loads = [pin for pin in outputs if (name, pin) in pins]
            if len(tied) == len(inputs) and (flop or not loads):
                state = "free"
            elif driven and len(tied) + len(driven) == len(inputs) and (flop or loads):
                state = "used"
                used_list.append(f"{name:<34} {master:<22} " +
                                 " ".join(f"{pin}={pins[(name, pin)]}" for pin in inputs + outputs if (name, pin) in pins))
            else:
                state = "partial"
                failures.append(f"{name}: inputs {len(tied)} tied, {len(driven)} driven of {len(inputs)}, "
                                f"output {'loaded' if loads else 'open'}")
            table[(region, function, state)] += 1

    # Table by region and function
    regions = sorted({key[0] for key in table})
    functions = list(plan)
    print(f"spare_report: {len(groups)} groups, {sum(len(m) for m in groups.values())} cells in {args.def_path}")
    print(f"{'region':<16} {'groups':>6}  " + " ".join(f"{function:>7}" for function in functions) + "   used")
    for region in regions:
        count = sum(1 for key in groups if key[0] == region)
        free = [table[(region, function, "free")] for function in functions]
        used = sum(table[(region, function, "used")] for function in functions)
        print(f"{region:<16} {count:>6}  " + " ".join(f"{value:>7}" for value in free) + f"   {used:>4}")
    totals_free = [sum(table[(region, function, "free")] for region in regions) for function in functions]
    totals_used = [sum(table[(region, function, "used")] for region in regions) for function in functions]
    print(f"{'free':<16} {'':>6}  " + " ".join(f"{value:>7}" for value in totals_free))
    print(f"{'used':<16} {'':>6}  " + " ".join(f"{value:>7}" for value in totals_used))
    if outside:
        print(f"spare_report: {outside} spare cells lie outside their fence box after legalization")
    for line in used_list:
        print(f"used  {line}")

    # At least the minimum in every fence but the skipped ones, and in every
    # region outside the fences that holds groups
    for fence in fences:
        if re.search(args.skip_fences, fence):
            continue
        count = sum(1 for key in groups if key[0] == fence)
        if count < args.min_groups:
            failures.append(f"fence {fence}: {count} groups, under {args.min_groups}")

    if args.start:
        try:
            start_cells, start_pins = read_def(args.start)
        except (OSError, Unreadable) as error:
            print(f"spare_report: cannot read the start DEF: {error}")
            return 2
        missing = [name for name in start_cells if name.startswith("spare_") and name not in cells]
        added = [name for name in cells if name.startswith("spare_") and name not in start_cells]
        moved = [name for name in start_cells if name.startswith("spare_") and name in cells
                 and start_cells[name] != cells[name]]
        print(f"spare_report: against {args.start}: {len(missing)} removed, {len(added)} added, "
              f"{len(moved)} moved or resized")
        failures += [f"{name}: removed since the start" for name in missing]
        failures += [f"{name}: added since the start" for name in added]
        failures += [f"{name}: moved or resized since the start" for name in moved]

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"spare_report: FAIL ({len(failures)} faults)")
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
