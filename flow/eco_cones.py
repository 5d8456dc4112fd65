#!/usr/bin/env python3
# =============================================================================
# eco_cones.py  Fan-in cones of changed registers for a functional ECO
# =============================================================================

"""Compares the release netlist with the resynthesized one and writes the
cells, nets and registers that the ECO stage copies into the layout."""

import argparse
import collections
import json
import re
import sys

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},;.=:]")


def plain(name):
    """Name as the database keeps it: no escape, no trailing blank."""
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    """One flat module: ports, cells with their pin nets, and assigns."""

    def __init__(self, path):
        with open(path, encoding="ascii", errors="replace") as handle:
            words = tokens(handle.read())
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        self._read(words)

    def _bus(self, words, at):
        """Range [msb:lsb] at words[at], or None."""
        if words[at] != "[":
            return None, at
        msb, lsb = int(words[at + 1]), int(words[at + 3])
        return (msb, lsb), at + 5

    def _read(self, words):
        at = words.index(";") + 1
        while at < len(words):
            word = words[at]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                width, at = self._bus(words, at + 1)
                names = []
                while words[at] != ";":
                    if words[at] != ",":
                        names.append(plain(words[at]))
                    at += 1
                at += 1
                if word == "wire":
                    continue
                for name in names:
                    if width is None:
                        bits = [name]
                    else:
                        low, high = min(width), max(width)
                        bits = [f"{name}[{n}]" for n in range(low, high + 1)]
                    (self.inputs if word == "input" else self.outputs).update(bits)
                continue
            if word == "assign":
                target = plain(words[at + 1])
                source = plain(words[at + 3])
                self.aliases[target] = source
                at = words.index(";", at) + 1
                continue
            master = word
            name = plain(words[at + 1])
            at += 2
            if words[at] != "(":
                raise ValueError(f"cell {name}: no pin list")
            at += 1
            pins = {}
            while words[at] != ")":
                if words[at] == ",":
                    at += 1
                    continue
                if words[at] != ".":
                    raise ValueError(f"cell {name}: pin list at {words[at]}")
                pin = words[at + 1]
                if words[at + 2] != "(":
                    raise ValueError(f"cell {name}: pin {pin}")
                if words[at + 3] == ")":
                    at += 4
                    continue
                if words[at + 3] == "{":
                    # A bus pin takes a concatenation, most significant first
                    end = words.index("}", at + 3)
                    bits = [plain(word) for word in words[at + 4:end] if word != ","]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    at = end + 2
                    continue
                pins[pin] = plain(words[at + 3])
                at += 5
            at += 2
            self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# -----------------------------------------------------------------------------
# Pin directions from the LEF views
# -----------------------------------------------------------------------------

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")


class Graph:
    """Drivers and loads of a netlist, with the sequential boundaries."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise ValueError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)

    def is_boundary(self, name):
        master = self.netlist.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def is_register(self, name):
        master = self.netlist.cells.get(name, ("", {}))[0]
        return bool(re.match(r"^(DFF|SDF)", master))

    def inputs_of(self, name):
        master, pins = self.netlist.cells[name]
        return [(pin, self.netlist.resolve(net)) for pin, net in sorted(pins.items())
                if self.directions[master][pin] != "OUTPUT"]

    def leaf(self, net):
        """What drives a net seen from a cone: a register pin, a port or a constant."""
        if re.match(r"^\d+'[bh]", net):
            return ("const", net)
        driver = self.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "port":
            return driver
        if self.is_boundary(driver[0]):
            return ("pin", f"{driver[0]}/{driver[1]}")
        return None

    def cone(self, net, through_buffers=True):
        """Combinational cells behind a net, and the leaves where it stops."""
        cells = []
        leaves = set()
        open_nets = [net]
        seen = set()
        while open_nets:
            current = open_nets.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[current][0]
            cells.append(name)
            for _, source in self.inputs_of(name):
                open_nets.append(source)
        return cells, leaves

    def data_pins(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: self.netlist.resolve(net) for pin, net in pins.items()
                if self.directions[master][pin] != "OUTPUT" and pin not in ("CLK", "SE", "SI")}

    def signature(self, name):
        """Leaves and cell masters of a register's data cone."""
        leaves = set()
        masters = collections.Counter()
        for pin, net in sorted(self.data_pins(name).items()):
            cells, cone_leaves = self.cone(net)
            leaves |= {(pin,) + leaf for leaf in cone_leaves}
            masters.update(self.netlist.cells[cell][0] for cell in cells)
        return frozenset(leaves), masters

    def clock_source(self, name):
        """Clock gate or root behind a register's clock pin, through buffers."""
        net = self.netlist.resolve(self.netlist.cells[name][1]["CLK"])
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), net
            if driver[0] == "port":
                return ("port", driver[1]), net
            master = self.netlist.cells[driver[0]][0]
            if re.match(r"^(BUF|INV|HB|CKINV)", master) and master.startswith(("BUF", "HB")):
                net = self.inputs_of(driver[0])[0][1]
                continue
            return ("pin", f"{driver[0]}/{driver[1]}"), net
        raise ValueError(f"{name}: clock path does not end")


# -----------------------------------------------------------------------------
# Change and cones
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="resynthesized patched netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)

    directions = lef_directions(args.lef)
    release = Graph(Netlist(args.release), directions)
    patched = Graph(Netlist(args.patched), directions)

    release_regs = {name for name in release.netlist.cells if release.is_register(name)}
    patched_regs = {name for name in patched.netlist.cells if patched.is_register(name)}
    new = sorted(patched_regs - release_regs)
    removed = sorted(release_regs - patched_regs)

    # A kept register changes when its cone reaches other leaves. Cones with
    # the same leaves but other gates are resynthesis alone, which the
    # equivalence check of the ECO netlist covers.
    changed = []
    restructured = []
    for name in sorted(patched_regs & release_regs):
        old_leaves, old_masters = release.signature(name)
        new_leaves, new_masters = patched.signature(name)
        if old_leaves != new_leaves:
            changed.append(name)
        elif old_masters != new_masters:
            restructured.append(name)

    # Cells of the cones, each once, in a fixed order
    targets = new + changed
    cone_cells = []
    seen_cells = set()
    connections = {}
    for name in targets:
        for pin, net in sorted(patched.data_pins(name).items()):
            cells, _ = patched.cone(net)
            for cell in cells:
                if cell not in seen_cells:
                    seen_cells.add(cell)
                    cone_cells.append(cell)
    cone_cells.sort()

    # Nets of the copy: a leaf keeps its layout net, every other net is new
    net_names = {}

    def net_ref(net):
        leaf = patched.leaf(net)
        if leaf is not None:
            kind, where = leaf
            if kind == "pin":
                inst, pin = where.rsplit("/", 1)
                if inst in new:
                    return ["new", f"{args.prefix}_net_{inst_key(inst)}_{pin}"]
                return ["pin", inst, pin]
            return [kind, where]
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
        return ["new", net_names[net]]

    keys = {}

    def inst_key(inst):
        if inst not in keys:
            keys[inst] = str(len(keys))
        return keys[inst]

    cells_out = []
    for cell in cone_cells:
        master, pins = patched.netlist.cells[cell]
        pin_nets = {pin: net_ref(patched.netlist.resolve(net)) for pin, net in sorted(pins.items())}
        cells_out.append({"name": f"{args.prefix}_" + re.sub(r"[^A-Za-z0-9]+", "_", cell).strip("_"),
                          "source": cell, "master": master, "pins": pin_nets})

    registers_out = []
    for name in targets:
        master, pins = patched.netlist.cells[name]
        data = {pin: net_ref(net) for pin, net in sorted(patched.data_pins(name).items())}
        source, clock_net = patched.clock_source(name)
        siblings = sorted(load for load, pin in patched.loads[clock_net]
                          if pin == "CLK" and load in release_regs and load != name)
        entry = {"name": name, "master": master, "kind": "new" if name in new else "changed",
                 "data": data, "clock": list(source), "siblings": siblings[:8]}
        if name in new:
            entry["output"] = f"{args.prefix}_net_{inst_key(name)}_QN"
        registers_out.append(entry)

    result = {"new": new, "changed": changed, "removed": removed, "restructured": len(restructured),
              "cells": cells_out, "registers": registers_out}
    with open(args.json, "w", encoding="ascii") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    # The same for the layout script, as Tcl lists
    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(item):
        if isinstance(item, (list, tuple)):
            return tcl_list(item)
        if isinstance(item, dict):
            return tcl_list([value for pair in item.items() for value in pair])
        text = str(item)
        if text and re.fullmatch(r"[A-Za-z0-9_./\[\]$:'-]+", text) and "[" not in text and "$" not in text:
            return text
        return "{" + text + "}"

    with open(args.tcl, "w", encoding="ascii") as handle:
        handle.write("# Generated by flow/eco_cones.py from the two netlists, do not edit.\n")
        handle.write(f"set eco_cells {tcl_list([[c['name'], c['master'], c['source'], c['pins']] for c in cells_out])}\n")
        handle.write("set eco_registers "
                     + tcl_list([[r["name"], r["master"], r["kind"], r["data"], r.get("output", ""),
                                  r["clock"], r["siblings"]] for r in registers_out]) + "\n")
        handle.write(f"set eco_removed {tcl_list(removed)}\n")

    # Report
    by_master = collections.Counter(c["master"] for c in cells_out)
    lines = [f"eco_cones: {len(new)} new registers, {len(changed)} changed, {len(removed)} removed, "
             f"{len(restructured)} restructured with the same leaves",
             f"eco_cones: {len(cells_out)} cone cells, {len(cells_out) + len(new)} cells with the new registers"]
    for name in new:
        lines.append(f"new      {name}")
    for name in changed:
        lines.append(f"changed  {name}")
    for name in removed:
        lines.append(f"removed  {name}")
    for master, count in sorted(by_master.items()):
        lines.append(f"cell     {master:<28} {count}")
    with open(args.report, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
