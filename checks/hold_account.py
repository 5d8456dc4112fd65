#!/usr/bin/env python3
# =============================================================================
# hold_account.py  Hold cells by path class, mode and cause
# =============================================================================

import argparse
import collections
import csv
import re
import statistics
import sys

SCENES = {
    "fast": ("func", "FF"),
    "shift_fast": ("shift", "FF"),
    "slow": ("func", "SS"),
    "shift_slow": ("shift", "SS"),
}

# The constraints' 5% OCV: early delays at 0.95 and late ones at 1.05
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

MACRO_PIN = re.compile(r"u_macro/")


def read_tsv(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def fail(message):
    print(f"hold account FAIL: {message}")
    sys.exit(1)


def pin_kind(name):
    if "/" not in name:
        return "port"
    if MACRO_PIN.search(name):
        return "sram"
    pin = name.rsplit("/", 1)[1]
    if pin == "SI":
        return "scan"
    if pin == "D":
        return "data"
    return "other"


def classify(path, places):
    end, start = path["end"], path["start"]
    end_kind, start_kind = pin_kind(end), pin_kind(start)
    end_tree, end_leaf = places[end]
    start_tree, start_leaf = places[start]
    if start_kind == "port":
        return f"input port to {end_tree}"
    if end_kind == "port":
        return f"{start_tree} to output port"
    if end_kind == "sram":
        return f"{start_tree} to SRAM input"
    if start_kind == "sram":
        return f"SRAM output to {end_tree}"
    if end_kind == "scan":
        if start_leaf == end_leaf:
            return "scan hop, one leaf cluster"
        if start_tree == end_tree:
            return f"scan hop, within {end_tree}"
        return f"scan hop, {start_tree} to {end_tree}"
    label = "D path" if end_kind == "data" else f"{end.rsplit('/', 1)[1]} pin"
    if start_tree == end_tree:
        return f"{label}, within {end_tree}"
    return f"{label}, {start_tree} to {end_tree}"


ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v]\s+)?(.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?[0-9.]+)\s+data (arrival|required) time\s*$")


def read_sample(path):
    """Parts of the requirement of each sampled pin, from its full report"""
    samples = {}
    with open(path) as file:
        blocks = re.split(r"^=== pin (\S+) scene (\S+)\n", file.read(), flags=re.M)
    for index in range(1, len(blocks), 3):
        pin, scene, text = blocks[index], blocks[index + 1], blocks[index + 2]
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        if not start or "data arrival time" not in text or "data required time" not in text:
            fail(f"unparsed report of {pin} in {path}")
        start = start.group(1)
        arrival_part, required_part = text.split("data arrival time", 1)
        launch = arrival = None
        port = False
        for line in arrival_part.splitlines():
            match = ROW.match(line)
            if not match:
                continue
            delay, time, what = float(match.group(1)), float(match.group(2)), match.group(4)
            if launch is None and what == "input external delay":
                launch = time - delay
                port = True
            elif launch is None and match.group(3) and what.startswith(start + "/"):
                launch = time
        total = TOTAL.match(arrival_part.splitlines()[-1] + "data arrival time")
        if total:
            arrival = float(total.group(1))
        parts = {"crpr": 0.0, "uncertainty": 0.0, "library": 0.0}
        capture = required = None
        for line in required_part.split("data required time", 1)[0].splitlines():
            match = ROW.match(line)
            if not match:
                continue
            delay, time, what = float(match.group(1)), float(match.group(2)), match.group(4)
            if match.group(3):
                capture = time
            elif what == "clock uncertainty":
                parts["uncertainty"] += delay
            elif what == "clock reconvergence pessimism":
                parts["crpr"] += delay
            elif what in ("library hold time", "output external delay"):
                parts["library"] += delay
        total = re.search(r"^\s*(-?[0-9.]+)\s+data required time", required_part, re.M)
        if total:
            required = float(total.group(1))
        if None in (launch, arrival, capture, required):
            fail(f"unparsed report of {pin} in {path}")
        # A port's reference arrival stands in its input delay, underated.
        skew = capture / LATE_DERATE - (launch if port else launch / EARLY_DERATE)
        samples[pin] = {
            "scene": scene,
            "launch": launch,
            "capture": capture,
            "skew": skew,
            "ocv": capture - launch - skew + parts["crpr"],
            "uncertainty": parts["uncertainty"],
            "library": parts["library"],
            "requirement": required - launch,
            "delay": arrival - launch,
        }
    return samples


def stage_names(path):
    with open(path, errors="replace") as file:
        return set(re.findall(r"\b((?:sram_)?hold_?[0-9]+)\b", file.read()))


def tree_lines(path):
    rows = {}
    with open(path) as file:
        title = file.readline().strip()
        file.readline()
        for line in file:
            fields = line.split()
            if len(fields) != 7:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows[(fields[0], fields[1])] = float(fields[3])
    lines = [f"Mean register clock arrival of each tree, capture side, late derate ({title.split(',')[1].strip()}):", ""]
    lines.append(f"{'scene':12} {'clk_core':>9} {'clk_half':>9} {'clk_quarter':>11} {'half-core':>10} {'quarter-core':>12}")
    for scene in ("slow", "shift_slow", "fast", "shift_fast"):
        try:
            core, half, quarter = (rows[(scene, tree)] for tree in ("clk_core", "clk_half", "clk_quarter"))
        except KeyError:
            fail(f"{path} has no arrivals for {scene}")
        lines.append(f"{scene:12} {core:9.1f} {half:9.1f} {quarter:11.1f} {half - core:+10.1f} {quarter - core:+12.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold repair margin, ps")
    parser.add_argument("--stages", nargs="*", default=[], help="NAME=FILE, earliest first")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    parser.add_argument("--trees", help="tree arrival report of the same stage")
    parser.add_argument("--power", help="power of each instance, from the sign-off power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_tsv(f"{args.dir}/cells.tsv")
    samples = read_sample(f"{args.dir}/sample.rpt")
    paths = read_tsv(f"{args.dir}/paths.tsv")
    places = {row["pin"]: (row["tree"], row["leaf"]) for row in read_tsv(f"{args.dir}/clocks.tsv")}

    # Worst path of each pin and state over the scenes
    worst = collections.defaultdict(dict)
    for path in paths:
        if path["role"] == "none" or path["slack"] == "-":
            fail(f"{path['pin']} has no hold path ({path['state']}, {path['scene']})")
        if path["scene"] not in SCENES:
            fail(f"unknown scene {path['scene']}")
        for pin in (path["end"], path["start"]):
            if pin not in places or places[pin][0] in ("unknown", "none", "other"):
                fail(f"no clock tree found for {pin}")
        key = (path["state"], path["pin"])
        slack = float(path["slack"])
        worst[key][path["scene"]] = path

    pins = sorted({pin for state, pin in worst})
    ends_of = {row["cell"]: row["ends"].split() for row in cells}
    for cell, ends in ends_of.items():
        if not ends:
            fail(f"{cell} feeds no pin")
        for pin in ends:
            for state in ("with", "without"):
                if len(worst.get((state, pin), {})) != len(SCENES):
                    fail(f"{pin} behind {cell} is not timed in every scene {state} hold cells")

    # Binding scene of each pin without its hold cells
    binding = {}
    for pin in pins:
        scenes = worst[("without", pin)]
        scene = min(scenes, key=lambda name: float(scenes[name]["slack"]))
        binding[pin] = (scene, scenes[scene])

    def need(slack):
        if slack < 0:
            return "check"
        if slack < args.margin:
            return "margin"
        return "none"

    # Cells go to the class of the worst pin behind them.
    stage_sets = []
    for item in args.stages:
        name, path = item.split("=", 1)
        stage_sets.append((name, stage_names(path)))
    rows = collections.defaultdict(lambda: {"cells": 0, "pins": set(), "masters": collections.Counter(),
                                            "stages": collections.Counter(), "cells_list": []})
    masters = {row["cell"]: row["master"] for row in cells}
    for cell, ends in ends_of.items():
        pin = min(ends, key=lambda name: float(binding[name][1]["slack"]))
        scene, path = binding[pin]
        mode, corner = SCENES[scene]
        key = (classify(path, places), mode, corner, need(float(path["slack"])))
        row = rows[key]
        row["cells"] += 1
        row["cells_list"].append(cell)
        row["pins"].add(pin)
        row["masters"][masters[cell].split("_ASAP7")[0]] += 1
        stage = next((name for name, names in stage_sets if cell in names), args.stage)
        row["stages"][stage] += 1

    power = {}
    if args.power:
        for row in read_tsv(args.power):
            power[row["instance"]] = float(row["total_w"]) * 1e3
        for cell in ends_of:
            if cell not in power:
                fail(f"{cell} has no power in {args.power}")
        for key, row in rows.items():
            row["power"] = sum(power[cell] for cell in row["cells_list"])

    total = len(cells)
    lines = []
    with open(f"{args.dir}/wires.txt") as file:
        wires = file.read().strip()
    lines.append(f"Hold account of stage {args.stage}, wires estimated from {'the ' if wires == 'placement' else ''}{wires}")
    lines.append("")
    lines.append(f"hold_cells {total}")
    counts = collections.Counter()
    for key, row in rows.items():
        counts[key[3]] += row["cells"]
    lines.append(f"hold_cells_for_a_check {counts['check']}")
    lines.append(f"hold_cells_for_the_margin {counts['margin']}")
    lines.append(f"hold_cells_for_no_check {counts['none']}")
    lines.append(f"pins_behind_hold_cells {len(pins)}")
    if power:
        lines.append(f"hold_cell_power_mw {sum(row['power'] for row in rows.values()):.4f}")
    lines.append("")
    lines.append("Need: check, the pin misses hold without its cells; margin, it meets hold but not the")
    lines.append(f"repair margin of {args.margin:g} ps; none, it meets the margin without them. Slacks")
    lines.append("are those of the binding scene without the cells. Parts of the requirement are means")
    lines.append("over the pins, in ps, read from their full reports, with nominal clock delays taken as")
    lines.append("derated delays over the derate.")
    lines.append("")
    header = (f"{'class':34} {'mode':5} {'cnr':3} {'need':7} {'cells':>6} {'pins':>6} {'worst':>7} {'median':>7} "
              f"{'skew':>6} {'ocv':>6} {'unc':>5} {'lib':>5} {'req':>6} {'delay':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    for key, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        slacks = [float(binding[pin][1]["slack"]) for pin in row["pins"]]
        missing = [pin for pin in row["pins"] if pin not in samples]
        if missing:
            fail(f"no full report for {missing[0]}")
        sampled = [samples[pin] for pin in row["pins"]]
        means = {name: statistics.mean(sample[name] for sample in sampled)
                 for name in ("skew", "ocv", "uncertainty", "library", "requirement", "delay")}
        lines.append(f"{key[0]:34} {key[1]:5} {key[2]:3} {key[3]:7} {row['cells']:6d} {len(row['pins']):6d} "
                     f"{min(slacks):7.1f} {statistics.median(slacks):7.1f} {means['skew']:6.1f} {means['ocv']:6.1f} "
                     f"{means['uncertainty']:5.1f} {means['library']:5.1f} {means['requirement']:6.1f} "
                     f"{means['delay']:6.1f}")
    lines.append("")
    lines.append("Cells of each class by master and by the stage whose repair inserted them:")
    lines.append("")
    for key, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        masters_text = ", ".join(f"{name} {count}" for name, count in row["masters"].most_common())
        stages_text = ", ".join(f"{name} {count}" for name, count in row["stages"].most_common())
        power_text = f"; {row['power'] * 1e3:.1f} uW" if power else ""
        lines.append(f"{key[0]} ({key[1]}, {key[2]}, {key[3]}): {masters_text}; {stages_text}{power_text}")

    # Worst pin of the largest classes, in full
    lines.append("")
    lines.append("Worst pin of each class of 100 cells or more, binding scene without the cells (ps):")
    lines.append("")
    for key, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        if row["cells"] < 100:
            continue
        pin = min(row["pins"], key=lambda name: float(binding[name][1]["slack"]))
        scene, path = binding[pin]
        part = samples[pin]
        with_slack = float(worst[("with", pin)][scene]["slack"])
        lines.append(f"{key[0]} ({key[1]}, {key[3]}): {path['start']} to {path['end']}, scene {scene}")
        lines.append(f"  launch {part['launch']:.1f}, capture {part['capture']:.1f}, "
                     f"skew {part['skew']:.1f}, OCV {part['ocv']:.1f}, uncertainty {part['uncertainty']:.1f}, "
                     f"library hold {part['library']:.1f}, requirement {part['requirement']:.1f}, "
                     f"data delay {part['delay']:.1f}, slack {float(path['slack']):.1f} without cells, "
                     f"{with_slack:.1f} with")

    if args.trees:
        lines.append("")
        lines.extend(tree_lines(args.trees))

    verdict = 0
    if args.max is not None:
        lines.append("")
        if total > args.max:
            lines.append(f"hold account FAIL: {total} hold cells, more than {args.max}")
            verdict = 1
        else:
            lines.append(f"hold account PASS: {total} hold cells, at most {args.max}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
