#!/usr/bin/env python3
# =============================================================================
# track_count.py  Tile bus tracks against the gather channel's capacity
# =============================================================================

"""Counts, for a floorplan's fences, the wires that the tile buses, the row
bus and the gather stage outputs need across the cuts of the gather channel,
and the tracks that each routing layer offers there.

Horizontal cuts lie across the channel band (the first gather stage's fence
and a border of engine rows on either side) at every fence edge along it
and at the band's east end. Vertical wires are counted across the edge that
each engine shares with the band. Every wire is routed as a straight run
from its engine's edge to its group register, and from there to the packer;
a group register stands at the median of its engines' entry points and
its output's end along the channel, as a placer that shortens wires puts
it. A cut's wires are also given as the height of engine rows and channel
whose horizontal tracks they fill. The count fails when the busiest cut
needs more wires than the reference, the busiest cut of a layout that
routed.
"""

import argparse
import json
import re
import sys

# Routing directions of the signal layers
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]


def read_pitches(path):
    """Track pitch of each layer in its routing direction (um)"""
    pitches = {}
    m2_rows = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"make_tracks (M\d) -x_offset \S+ -x_pitch (\S+) -y_offset \S+ -y_pitch (\S+)", line)
            if not match:
                continue
            layer, x_pitch, y_pitch = match.group(1), float(match.group(2)), float(match.group(3))
            if layer == "M2":
                m2_rows += 1
                pitches["M2_row"] = y_pitch
            elif layer in HORIZONTAL:
                pitches[layer] = y_pitch
            elif layer in VERTICAL:
                pitches[layer] = x_pitch
    if m2_rows:
        # One M2 track of each row carries the rail
        pitches["M2"] = pitches.pop("M2_row") / (m2_rows - 1)
    missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in pitches]
    if missing:
        raise ValueError(f"{path}: no tracks for {', '.join(missing)}")
    return pitches


def read_int(path, pattern):
    with open(path) as handle:
        match = re.search(pattern, handle.read())
    if not match:
        raise ValueError(f"{path}: no match for {pattern}")
    return int(match.group(1))


def capacity(length, layers, pitches, adjustment, straps, reserve):
    """Free tracks of each layer across a cut of this length (um)"""
    result = {}
    for layer in layers:
        tracks = length / pitches[layer] * (1.0 - adjustment)
        tracks -= straps.get(layer, 0.0) * length
        result[layer] = max(0.0, tracks * (1.0 - reserve.get(layer, 0.0)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--regions", required=True, help="regions.json of the floorplan stage")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks.tcl")
    parser.add_argument("--package", required=True, help="the package that sets ENGINES")
    parser.add_argument("--packer", required=True, help="the packer, which sets GROUP_SIZE")
    parser.add_argument("--tile-bits", type=int, default=512)
    parser.add_argument("--row-bus-bits", type=int, required=True, help="row bus wires to every engine")
    parser.add_argument("--adjustment", type=float, required=True, help="global route layer adjustment")
    parser.add_argument("--strap-pitch", type=float, required=True, help="M5 and M6 strap pitch (um)")
    parser.add_argument("--border", type=float, required=True, help="engine rows counted into the band (um)")
    parser.add_argument("--reference", type=int, required=True, help="wires of the busiest cut of a routed layout")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.regions))
        fences = plan["fences"]
        pitches = read_pitches(args.tracks)
        engines = read_int(args.package, r"localparam int ENGINES\s*=\s*(\d+);")
        group_size = read_int(args.packer, r"localparam int GROUP_SIZE\s*=\s*(\d+);")
    except (OSError, ValueError, KeyError) as error:
        print(f"track-count: can't read the inputs: {error}")
        return 2

    names = [f"engine{index}" for index in range(engines)]
    missing = [name for name in names + ["gather", "packer"] if name not in fences]
    if missing:
        print(f"track-count: no fence for {', '.join(missing)} in {args.regions}")
        return 2

    gx0, gy0, gx1, gy1 = fences["gather"]
    band_y0, band_y1 = gy0 - args.border, gy1 + args.border
    packer_x = (fences["packer"][0] + fences["packer"][2]) / 2
    row_bus_x = fences["distributor"][2] if "distributor" in fences else gx0

    # Strap tracks lost per um of cut: a VDD and VSS pair of M6 (0.288 wide,
    # 0.096 apart) and of M5 (0.12 wide, 0.072 apart) each strap pitch, and
    # one 0.544 M7 strap every second pitch, each with a track of spacing
    straps = {
        "M6": (2 * 0.288 + 0.096) / pitches["M6"] / args.strap_pitch + 2 / args.strap_pitch,
        "M5": (2 * 0.12 + 0.072) / pitches["M5"] / args.strap_pitch + 2 / args.strap_pitch,
        "M7": 0.544 / pitches["M7"] / (2 * args.strap_pitch) + 1 / (2 * args.strap_pitch),
    }

    # Engine rows keep half of their M2 and M3 tracks for their own wiring,
    # and a quarter of the others
    reserve = {"M2": 0.5, "M3": 0.5, "M4": 0.25, "M5": 0.25, "M6": 0.25, "M7": 0.25}

    # Entry point of each engine's tile bus on the band: the middle of the
    # edge it shares with the band, or the band's east end
    entry = {}
    side = {}
    for name in names:
        x0, y0, x1, y1 = fences[name]
        if x0 >= gx1 - 0.01:
            entry[name] = gx1
            side[name] = "east"
        elif y0 >= gy1 - 0.01:
            entry[name] = (x0 + x1) / 2
            side[name] = "north"
        elif y1 <= gy0 + 0.01:
            entry[name] = (x0 + x1) / 2
            side[name] = "south"
        else:
            entry[name] = (x0 + x1) / 2
            side[name] = "inside"

    groups = [names[first:first + group_size] for first in range(0, engines, group_size)]
    registers = []
    for members in groups:
        points = sorted([entry[name] for name in members] + [min(packer_x, gx1)])
        middle = len(points) // 2
        register = points[middle] if len(points) % 2 else (points[middle - 1] + points[middle]) / 2
        registers.append(min(max(register, gx0), gx1))

    print(f"track-count {args.label}: {engines} engines in {len(groups)} gather groups, "
          f"band y {band_y0:.2f} to {band_y1:.2f} um (channel {gy1 - gy0:.2f} um, border {args.border:g} um)")
    print(f"  layer pitches (um): " + ", ".join(f"{layer} {pitches[layer]:.4f}" for layer in HORIZONTAL + VERTICAL))
    for index, members in enumerate(groups):
        places = ", ".join(f"{name} {side[name]} x {entry[name]:.1f}" for name in members)
        print(f"  group {index}: register at x {registers[index]:.1f} um from {places}")

    # Horizontal cuts across the band, between each pair of neighbouring
    # entry points, registers and fence edges along it
    events = sorted({round(value, 2) for value in list(entry.values()) + registers
                     + [fences[name][edge] for name in names for edge in (0, 2)] + [gx0, gx1]
                     if gx0 <= value <= gx1})
    cuts = [(left + right) / 2 for left, right in zip(events, events[1:]) if right - left > 0.5]
    band_h = band_y1 - band_y0
    free_h = capacity(band_h, HORIZONTAL, pitches, args.adjustment, straps, reserve)
    total_h = sum(free_h.values())
    per_um = total_h / band_h
    print(f"  horizontal tracks across the band: " + ", ".join(f"{layer} {free_h[layer]:.0f}" for layer in HORIZONTAL)
          + f", {total_h:.0f} in all, {per_um:.1f} per um of height")
    print(f"  {'cut x (um)':>10} {'tiles':>6} {'groups':>6} {'row bus':>7} {'wires':>6} {'tracks':>6} {'use':>6} {'height um':>9}")
    worst = 0.0
    worst_wires = 0
    for x in cuts:
        tiles = 0
        for index, members in enumerate(groups):
            for name in members:
                if min(entry[name], registers[index]) < x < max(entry[name], registers[index]):
                    tiles += args.tile_bits
        outputs = sum(args.tile_bits for register in registers if register < x < packer_x)
        row_bus = args.row_bus_bits if row_bus_x < x < max(entry.values()) else 0
        wires = tiles + outputs + row_bus
        use = wires / total_h
        worst = max(worst, use)
        worst_wires = max(worst_wires, wires)
        print(f"  {x:10.2f} {tiles:6d} {outputs:6d} {row_bus:7d} {wires:6d} {total_h:6.0f} {100 * use:5.0f}% "
              f"{wires / per_um:9.1f}")
    print(f"  worst horizontal cut: {worst_wires} wires, which fill {worst_wires / per_um:.1f} um of height")

    # Vertical cuts along each engine's edge on the band
    print(f"  {'engine':>10} {'side':>6} {'edge um':>7} {'wires':>6} {'tracks':>6} {'use':>6}")
    for name in names:
        if side[name] not in ("north", "south"):
            continue
        x0, _, x1, _ = fences[name]
        free_v = capacity(x1 - x0, VERTICAL, pitches, args.adjustment, straps, reserve)
        tracks = sum(free_v.values())
        wires = args.tile_bits + args.row_bus_bits
        use = wires / tracks
        worst = max(worst, use)
        print(f"  {name:>10} {side[name]:>6} {x1 - x0:7.2f} {wires:6d} {tracks:6.0f} {100 * use:5.0f}%")

    ok = worst_wires <= args.reference
    print(f"track-count {args.label}: {'pass' if ok else 'FAIL'}, busiest cut {worst_wires} wires "
          f"against the reference {args.reference}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
