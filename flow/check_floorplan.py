#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Floorplan, pins, scan and density rules
# =============================================================================

"""Checks the layout through placement against the floorplan rules.

Reads the floorplan, global placement and placed DEFs, the LEFs and the
layout settings, and optionally the DEFs of a reference layout whose die,
macros, pins and fences the layout must keep. Utilization, aspect and region
density are held to the specification's figures, in the settings as well as
in the layout. Prints every figure and exits 1 on any miss, or 2 when an
input cannot be read.
"""

import argparse
import json
import math
import os
import re
import sys

FAILURES = []

# -----------------------------------------------------------------------------
# Floorplan figures of the specification
# -----------------------------------------------------------------------------

# Every configuration sizes its core by these, and so must the settings.
UTILIZATION    = 63.0    # cells and macros over the core at the start, percent
ASPECT         = 1.4     # die width over height
REGION_DENSITY = 65.0    # cell density of a region after global placement, percent

# Settings that the check reads, all of which must be given
SETTINGS = ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "REGION_DENSITY", "MACRO_PLACE_HALO", "SRAM_CHANNEL_MIN",
            "SCAN_CHAINS", "SCAN_NO_TAIL")
LAYER_SETTINGS = ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER")


def report(name, ok, text):
    print(f"{'pass' if ok else 'FAIL'}  {name:<24} {text}")
    if not ok:
        FAILURES.append(name)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path, within=()):
    """Plain 'export NAME = value' lines of a make file, with those of the
    files it includes read at the place of their include line."""
    settings = {}
    within = within + (os.path.abspath(path),)
    with open(path) as file:
        for line in file:
            include = re.match(r"\s*(-include|sinclude|include)\s+(.*?)\s*$", line)
            if include:
                if "$(" in include.group(2):
                    continue
                for name in include.group(2).split():
                    found = include_path(name, path)
                    if found is None:
                        if include.group(1) == "include":
                            raise ValueError(f"{path}: no {name} to include")
                        continue
                    if os.path.abspath(found) in within:
                        raise ValueError(f"{path}: {name} includes itself")
                    settings.update(read_settings(found, within))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


# A make recipe's environment holds the value that make used for each
# exported setting, from a file, the command line or the environment, so a
# value found there stands over the files' value.
def apply_environment(settings, files):
    for name in SETTINGS + LAYER_SETTINGS:
        value = os.environ.get(name)
        if value is not None and value != settings.get(name):
            given = settings.get(name, "nothing")
            print(f"      {name} {value} from the environment, {given} in {' '.join(files)}")
            settings[name] = value


def number(settings, name):
    try:
        value = float(settings[name])
    except ValueError:
        raise ValueError(f"{name} {settings[name]!r} is not a number") from None
    if not value > 0:
        raise ValueError(f"{name} {settings[name]!r} is not above zero")
    return value


# Make looks for an include in its working folder. The folder of the file
# that includes it and the one above are tried next, so that the check
# also reads a tree's settings from outside that tree.
def include_path(name, parent):
    folder = os.path.dirname(os.path.abspath(parent))
    for candidate in (name, os.path.join(folder, name), os.path.join(os.path.dirname(folder), name)):
        if os.path.isfile(candidate):
            return candidate
    return None


def read_lefs(paths):
    """Size, class and pin directions of every macro; directions of layers."""
    cells = {}
    layers = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
            if direction:
                layers[match.group(1)] = direction.group(1)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)\s*\n(.*?)END\s+\1\s*\n", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r.groups())
                         for r in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return cells, layers


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path, want_nets=False):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die_area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die_area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    die_dbu = [int(v) for v in die_area.groups()]
    die = [v / units for v in die_dbu]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise ValueError(f"{path}: no COMPONENTS")
    for item in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        components[name] = {
            "master": master,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    pins = {}
    body = section(text, "PINS") or ""
    for item in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    regions = {}
    regions_dbu = {}
    body = section(text, "REGIONS") or ""
    for item in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", item)
        if match:
            regions_dbu[match.group(1)] = [int(v) for v in match.groups()[1:]]
            regions[match.group(1)] = [v / units for v in regions_dbu[match.group(1)]]

    nets = {}
    if want_nets:
        body = section(text, "NETS")
        if body is None:
            raise ValueError(f"{path}: no NETS")
        for item in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
            if match:
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return {"path": path, "units": units, "die": die, "die_dbu": die_dbu, "rows": rows,
            "components": components, "pins": pins, "regions": regions, "regions_dbu": regions_dbu,
            "nets": nets}


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# A setting that differs from the figure is a miss even where the layout
# still meets the figure, since the next floorplan is sized by the setting.
def check_settings(settings):
    utilization = number(settings, "CORE_UTILIZATION")
    report("CORE_UTILIZATION", utilization == UTILIZATION,
           f"{utilization:g}% against the specification's {UTILIZATION:g}%")
    ratio = number(settings, "CORE_ASPECT_RATIO")
    report("CORE_ASPECT_RATIO", abs(1.0 / ratio - ASPECT) < 0.0005,
           f"{settings['CORE_ASPECT_RATIO']} height over width, {1.0 / ratio:.3f}:1 against the specification's "
           f"{ASPECT:g}:1")
    density = number(settings, "REGION_DENSITY")
    report("REGION_DENSITY", density == REGION_DENSITY,
           f"{density:g}% against the specification's {REGION_DENSITY:g}%")


def check_outline(cells, floorplan):
    rows = floorplan["rows"]
    if not rows:
        report("utilization", False, "the floorplan DEF has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + cells_row_height(cells))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in floorplan["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            report("utilization", False, f"no LEF for {component['master']}")
            return
        if cell["class"] != "CORE WELLTAP":
            used += cell["width"] * cell["height"]
    utilization = 100.0 * used / core_area
    report("utilization", abs(utilization - UTILIZATION) <= 1.0,
           f"{utilization:.2f}% at the start (cells and macros over a core of {core_area:.0f} um2), "
           f"target {UTILIZATION:g} +/- 1")

    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report("aspect", abs(aspect - ASPECT) <= 0.02,
           f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, width over height {aspect:.3f}, "
           f"target {ASPECT:.2f} +/- 0.02")


def cells_row_height(cells):
    for cell in cells.values():
        if cell["class"] == "CORE WELLTAP":
            return cell["height"]
    return 0.27


def pin_edge(cell, orient):
    """Side the signal pins face after the orientation, from the LEF shapes."""
    west = east = 0
    for pin in cell["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            if (rect[0] + rect[2]) / 2 < cell["width"] / 2:
                west += 1
            else:
                east += 1
    side = "west" if west > east else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(settings, cells, placed):
    die = placed["die"]
    halo_need = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    channel = float(settings["SRAM_CHANNEL_MIN"])
    macros = {n: c for n, c in placed["components"].items()
              if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    report("macro count", len(macros) == 12, f"{len(macros)} macros")
    halos = orients = edges = 0
    for name, component in sorted(macros.items()):
        cell = cells[component["master"]]
        halo = component["halo"]
        if halo is None or min(halo) < min(halo_need) - 1e-6:
            print(f"      {name}: halo {halo}, needs {halo_need}")
        else:
            halos += 1
        if component["orient"] not in ("N", "FN"):
            print(f"      {name}: orientation {component['orient']}, not R0 (N) or MY (FN)")
        else:
            orients += 1
        side = pin_edge(cell, component["orient"])
        x0 = component["x"]
        x1 = x0 + cell["width"]
        gap = x0 - die[0] if side == "west" else die[2] - x1
        if gap < channel:
            print(f"      {name}: pins face {side}, {gap:.2f} um from the die edge")
        else:
            edges += 1
    report("macro halos", halos == len(macros), f"{halos} of {len(macros)} with a halo of at least {halo_need} um")
    report("macro orientation", orients == len(macros), f"{orients} of {len(macros)} R0 or MY")
    report("macro pin edges", edges == len(macros),
           f"{edges} of {len(macros)} with the pin edge {channel:g} um or more from the die edge")


def die_edge(pin, die, tolerance=0.5):
    if pin["x"] <= die[0] + tolerance:
        return "west"
    if pin["x"] >= die[2] - tolerance:
        return "east"
    if pin["y"] >= die[3] - tolerance:
        return "north"
    if pin["y"] <= die[1] + tolerance:
        return "south"
    return "inside"


def check_pins(settings, layers, placed):
    die = placed["die"]
    misses = {}
    counts = {"west": 0, "east": 0, "north": 0}
    for name, pin in placed["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        want = "west" if base.startswith("in_") else "east" if base.startswith("out_") else "north"
        if pin["x"] is None:
            misses[name] = "unplaced"
            continue
        edge = die_edge(pin, die)
        direction = layers.get(pin["layer"], "?")
        layer_ok = direction == ("VERTICAL" if want == "north" else "HORIZONTAL")
        if edge != want or not layer_ok:
            misses[name] = f"{edge} on {pin['layer']}"
        else:
            counts[edge] += 1
    for name in sorted(misses)[:10]:
        print(f"      {name}: {misses[name]}")
    report("pin sides", not misses,
           f"{counts['west']} west, {counts['east']} east, {counts['north']} north on their layers, "
           f"{len(misses)} misplaced")

    # The output port sits at the middle of the east edge
    ys = [p["y"] for n, p in placed["pins"].items() if n.startswith("out_") and p["y"] is not None]
    if ys:
        height = die[3] - die[1]
        inside = min(ys) >= die[1] + 0.2 * height and max(ys) <= die[3] - 0.2 * height
        report("east pin span", inside, f"out_* from y {min(ys):.1f} to {max(ys):.1f} um of {height:.1f}")


def check_layers(settings):
    order = [f"M{i}" for i in range(1, 10)]
    names = ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER")
    values = {n: settings.get(n) for n in names}
    ok = all(v in order[:7] for v in values.values()) and values["MAX_ROUTING_LAYER"] == "M7"
    report("routing layers", ok, ", ".join(f"{n} {v}" for n, v in values.items()))


def check_routed_layers(settings, path):
    """Layers of the signal wires in a routed DEF, read line by line."""
    order = [f"M{i}" for i in range(1, 10)]
    low = order.index(settings["MIN_ROUTING_LAYER"])
    high = order.index(settings["MAX_ROUTING_LAYER"])
    segments = {}
    in_nets = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            # A wire has two points; a via or a patch has one.
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?\s+\([^)]*\)\s+\(", line)
            if match:
                segments[match.group(1)] = segments.get(match.group(1), 0) + 1
    if not segments:
        raise ValueError(f"{path}: no routed wiring in NETS")
    outside = {name: count for name, count in segments.items()
               if name not in order or not low <= order.index(name) <= high}
    text = ", ".join(f"{name} {segments[name]}" for name in sorted(segments))
    report("routed layers", not outside, f"segments by layer: {text}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Placement repair can put inverter pairs on a chain as well as buffers.
def is_buffer(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def check_scan(settings, cells, placed):
    components = placed["components"]
    nets = placed["nets"]
    loads = {}
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    # Clock tree of every scan flop, up through buffers, inverters and gates
    roots = {}

    def clock_root(net):
        seen = []
        while net not in roots:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                port = [p for i, p in nets.get(net, []) if i == "PIN"]
                root = f"port {port[0]}" if port else f"undriven {net}"
                break
            inst, pin = driver
            master = components[inst]["master"]
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                source = [p for p, d in cells[master]["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
                net = net_of.get((inst, source[0]))
            elif master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            else:
                root = f"{inst}/{pin}"
                break
            if net is None:
                root = f"undriven at {inst}"
                break
        else:
            root = roots[net]
        for item in seen:
            roots[item] = root
        return root

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    domain = {}
    for flop in flops:
        net = net_of.get((flop, "CLK"))
        domain[flop] = clock_root(net) if net else "unclocked"
    per_domain = {}
    for flop, root in domain.items():
        per_domain[root] = per_domain.get(root, 0) + 1

    # Follow each chain from its scan_in port, through buffers, to a scan_out port
    def next_stops(net, seen):
        stops = []
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in flops:
                stops.append(("flop", inst))
            elif inst in components and is_buffer(components[inst]["master"]) and inst not in seen:
                seen.add(inst)
                out = net_of.get((inst, "Y"))
                if out:
                    stops.extend(next_stops(out, seen))
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("port", pin))
        return stops

    chains = []
    problems = []
    count = int(settings["SCAN_CHAINS"])
    for index in range(count):
        port = f"scan_in[{index}]"
        pin = placed["pins"].get(port)
        if pin is None:
            problems.append(f"no port {port}")
            continue
        net = pin["net"]
        members = []
        end = None
        while True:
            stops = next_stops(net, set())
            flop_stops = [s for s in stops if s[0] == "flop"]
            port_stops = [s for s in stops if s[0] == "port"]
            if len(flop_stops) > 1:
                problems.append(f"chain {index} forks after {members[-1] if members else port}")
                break
            if flop_stops:
                flop = flop_stops[0][1]
                if flop in members:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                members.append(flop)
                net = net_of.get((flop, "QN"))
                if net is None:
                    problems.append(f"chain {index} stops at {flop}")
                    break
                continue
            if port_stops:
                end = port_stops[0][1]
            break
        if end is None:
            problems.append(f"chain {index} from {port} reaches no scan_out port")
        chains.append({"index": index, "members": members, "end": end})

    stitched = set()
    mixed = []
    tails = []
    for chain in chains:
        roots_of_chain = {domain[f] for f in chain["members"]}
        chain["domain"] = roots_of_chain.pop() if len(roots_of_chain) == 1 else "mixed"
        if chain["domain"] == "mixed":
            mixed.append(chain["index"])
        stitched.update(chain["members"])
        tail = chain["members"][-1] if chain["members"] else ""
        if re.search(settings["SCAN_NO_TAIL"], tail.replace("\\", "")):
            tails.append(chain["index"])
        print(f"      chain {chain['index']:2d}  {len(chain['members']):5d} flops  "
              f"{chain['domain']}  ends at {chain['end']}")
    for problem in problems[:10]:
        print(f"      {problem}")

    ends = {c["end"] for c in chains if c["end"]}
    report("scan chains", not problems and len(chains) == count and len(ends) == count,
           f"{len(chains)} chains to {len(ends)} scan_out ports, {len(problems)} broken")
    report("scan coverage", stitched == flops, f"{len(stitched)} of {len(flops)} scan flops on a chain")
    report("scan domains", not mixed, f"{len(per_domain)} clock trees, {len(mixed)} chains mixing them")

    total = sum(per_domain.values())
    split_ok = True
    for root, flop_count in sorted(per_domain.items()):
        lengths = [len(c["members"]) for c in chains if c["domain"] == root]
        share = count * flop_count / total
        balanced = lengths and max(lengths) - min(lengths) <= 1
        in_share = lengths and abs(len(lengths) - share) < 1.0
        split_ok = split_ok and bool(balanced and in_share)
        print(f"      {root}: {flop_count} flops, {len(lengths)} chains for a share of {share:.2f}, "
              f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    report("scan split", split_ok, "chains per clock tree follow the flop counts and are balanced")
    report("scan tails", not tails, f"{len(tails)} chains end on a synchronizer's first stage")


# -----------------------------------------------------------------------------
# Density after global placement
# -----------------------------------------------------------------------------

def check_density(cells, layout, placed):
    limit = REGION_DENSITY
    boxes = dict(("region " + n, b) for n, b in layout["zones"].items())
    boxes.update(("fence " + n, b) for n, b in placed["regions"].items())
    if len(placed["regions"]) != len(layout["fences"]):
        report("fences", False, f"{len(placed['regions'])} fences in the DEF, {len(layout['fences'])} in the floorplan")
    std = []
    blocked = []
    taps = []
    for component in placed["components"].values():
        cell = cells.get(component["master"])
        if cell is None or component["x"] is None:
            continue
        box = (component["x"], component["y"], component["x"] + cell["width"], component["y"] + cell["height"])
        if cell["class"].startswith("BLOCK"):
            halo = component["halo"] or [0, 0, 0, 0]
            blocked.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        elif cell["class"] == "CORE WELLTAP":
            taps.append(box)
        else:
            std.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, cell["width"] * cell["height"]))

    def overlap(a, b):
        w = min(a[2], b[2]) - max(a[0], b[0])
        h = min(a[3], b[3]) - max(a[1], b[1])
        return w * h if w > 0 and h > 0 else 0.0

    worst = 0.0
    for name, box in sorted(boxes.items()):
        free = (box[2] - box[0]) * (box[3] - box[1])
        free -= sum(overlap(box, b) for b in blocked)
        free -= sum(overlap(box, t) for t in taps)
        area = sum(a for x, y, a in std if box[0] <= x < box[2] and box[1] <= y < box[3])
        density = 100.0 * area / free if free > 0 else math.inf
        worst = max(worst, density)
        print(f"      {name:<24} {density:5.1f}%  {area:8.1f} of {free:8.1f} um2")
    report("density", worst <= limit, f"worst {worst:.1f}% after global placement, limit {limit:g}%")

    # Spare groups count in the densities above, and apart from the netlist's
    # starting utilization
    spares = [cells[c["master"]] for n, c in placed["components"].items()
              if n.startswith("spare_") and c["master"] in cells]
    if spares:
        area = sum(cell["width"] * cell["height"] for cell in spares)
        used = sum(a for x, y, a in std)
        print(f"      spares {len(spares):>5} cells  {area:8.1f} um2, {100.0 * area / used:.2f}% of the standard-cell "
              f"area, beside the starting utilization")


# -----------------------------------------------------------------------------
# Reference layout
# -----------------------------------------------------------------------------

# Points and boxes are compared in database units, which may differ
# between the two DEFs.
def same_dbu(values, units, reference_values, reference_units):
    return len(values) == len(reference_values) and all(
        value * reference_units == other * units for value, other in zip(values, reference_values))


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


def check_reference_die(layouts, reference):
    misses = [layout for layout in layouts
              if not same_dbu(layout["die_dbu"], layout["units"], reference["die_dbu"], reference["units"])]
    for layout in misses:
        print(f"      {layout['path']}: die {box_text(layout['die'])}")
    die = reference["die"]
    report("reference die", not misses,
           f"{len(layouts) - len(misses)} of {len(layouts)} DEFs on the reference's die, "
           f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


def check_reference_macros(cells, placed, reference):
    def blocks(layout):
        return {name: component for name, component in layout["components"].items()
                if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}

    def place_text(component):
        if component["at"] is None:
            return f"{component['master']} unplaced"
        return f"{component['master']} at ({component['x']:.3f} {component['y']:.3f}) {component['orient']}"

    mine = blocks(placed)
    theirs = blocks(reference)
    misses = []
    kept = 0
    for name in sorted(mine.keys() | theirs.keys()):
        own = mine.get(name)
        other = theirs.get(name)
        if own is None:
            misses.append(f"{name}: missing")
        elif other is None:
            misses.append(f"{name}: not in the reference")
        elif (own["master"] != other["master"] or own["orient"] != other["orient"] or own["at"] is None
              or other["at"] is None or not same_dbu(own["at"], placed["units"], other["at"], reference["units"])):
            misses.append(f"{name}: {place_text(own)}, reference {place_text(other)}")
        else:
            kept += 1
    for line in misses[:12]:
        print(f"      {line}")
    report("reference macros", bool(theirs) and not misses,
           f"{kept} of {len(theirs)} macros at the reference's place and orientation, {len(misses)} missed")


# The speed grade fbc8_1250 placed every pin at the same point as fbc8, so a
# pin that moves at all is a miss. The largest move is printed as a figure.
def check_reference_pins(placed, reference):
    def signal_pins(layout):
        return {name: pin for name, pin in layout["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and pin["net"] not in ("VDD", "VSS")}

    mine = signal_pins(placed)
    theirs = signal_pins(reference)
    misses = []
    kept = 0
    shift = 0.0
    for name in sorted(mine.keys() | theirs.keys()):
        own = mine.get(name)
        other = theirs.get(name)
        if own is None or other is None:
            misses.append(f"{name}: {'missing' if own is None else 'not in the reference'}")
            continue
        if own["at"] is None or other["at"] is None:
            misses.append(f"{name}: unplaced")
            continue
        edge = die_edge(own, placed["die"])
        other_edge = die_edge(other, reference["die"])
        if edge != other_edge or own["layer"] != other["layer"]:
            misses.append(f"{name}: {edge} on {own['layer']}, reference {other_edge} on {other['layer']}")
            continue
        shift = max(shift, abs(own["x"] - other["x"]), abs(own["y"] - other["y"]))
        if not same_dbu(own["at"], placed["units"], other["at"], reference["units"]):
            misses.append(f"{name}: at ({own['x']:.3f} {own['y']:.3f}), reference ({other['x']:.3f} {other['y']:.3f})")
            continue
        kept += 1
    for line in misses[:12]:
        print(f"      {line}")
    report("reference pins", bool(theirs) and not misses,
           f"{kept} of {len(theirs)} signal pins on the reference's edge, layer and place, "
           f"{len(misses)} missed, largest move {shift:.3f} um")


def check_reference_fences(global_place, reference):
    mine = global_place["regions_dbu"]
    theirs = reference["regions_dbu"]
    if not theirs:
        report("reference fences", False, f"no REGIONS in {reference['path']}, "
               "give the reference's global placement DEF")
        return
    if not mine:
        report("reference fences", False, f"no REGIONS in {global_place['path']}")
        return
    misses = []
    kept = 0
    for name in sorted(mine.keys() | theirs.keys()):
        if name not in mine:
            misses.append(f"{name}: missing")
        elif name not in theirs:
            misses.append(f"{name}: not in the reference")
        elif not same_dbu(mine[name], global_place["units"], theirs[name], reference["units"]):
            misses.append(f"{name}: {box_text(global_place['regions'][name])}, "
                          f"reference {box_text(reference['regions'][name])}")
        else:
            kept += 1
    for line in misses[:12]:
        print(f"      {line}")
    report("reference fences", not misses,
           f"{kept} of {len(theirs)} fences on the reference's boxes, {len(misses)} missed")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", nargs="+", required=True, help="settings files, later ones override")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--global", dest="global_def", required=True, help="DEF after global placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--routed", help="routed DEF, whose wiring layers are checked")
    parser.add_argument("--reference", help="placed DEF of a layout whose die, macros and pins must be kept")
    parser.add_argument("--reference-global", help="global placement DEF of that layout, for its fences "
                        "(the placed DEF has none)")
    args = parser.parse_args()

    try:
        settings = {}
        for path in args.config:
            settings.update(read_settings(path))
        cells, layers = read_lefs(args.lefs)
        with open(args.regions) as file:
            layout = json.load(file)
        floorplan = read_def(args.floorplan)
        global_place = read_def(args.global_def)
        placed = read_def(args.placed, want_nets=True)
        reference = read_def(args.reference) if args.reference else None
        reference_global = read_def(args.reference_global) if args.reference_global else reference
        apply_environment(settings, args.config)
        for key in SETTINGS:
            if key not in settings:
                raise ValueError(f"{' '.join(args.config)}: no {key}")
        for key in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "REGION_DENSITY"):
            number(settings, key)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    check_settings(settings)
    check_outline(cells, floorplan)
    check_macros(settings, cells, placed)
    check_pins(settings, layers, placed)
    check_layers(settings)
    check_scan(settings, cells, placed)
    check_density(cells, layout, global_place)
    if reference:
        check_reference_die([floorplan, global_place, placed], reference)
        check_reference_macros(cells, placed, reference)
        check_reference_pins(placed, reference)
        check_reference_fences(global_place, reference_global)
    if args.routed:
        try:
            check_routed_layers(settings, args.routed)
        except (OSError, ValueError) as error:
            print(f"check_floorplan: cannot read the routed DEF: {error}")
            return 2

    if FAILURES:
        print(f"check_floorplan: FAIL ({', '.join(FAILURES)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
