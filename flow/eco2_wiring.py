#!/usr/bin/env python3
# =============================================================================
# eco2_wiring.py  Held wiring for ECO 2's route, and the splice
# =============================================================================

"""Held wiring for a route of the changed nets alone, and its splice.

hold:   every net but the changed ones becomes a special net whose wiring is
        the same shapes as special wiring, so that the router sees it as
        fixed metal; the changed nets stay regular, with no wiring.
splice: the routed wiring of the changed nets, from the scratch route's
        DEF, is put into the edited DEF, whose other nets keep their own.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not widths:
        raise Unreadable(f"no routing layer widths in {lef_path}")
    return widths


def split_sections(text):
    """Text before NETS, the NETS body and the text after END NETS."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise Unreadable("no NETS section")
    return text[:start.start()], text[start.end():end.start()], text[end.end():]


def net_entries(body):
    """Each net entry as (name, text without the closing semicolon)."""
    entries = []
    for chunk in re.split(r"(?m)^    - ", body):
        if not chunk.strip():
            continue
        text = chunk.rstrip()
        if not text.endswith(";"):
            raise Unreadable(f"net entry without ';': {text[:80]}")
        entries.append((text.split()[0], text[:-1].rstrip()))
    return entries


def parts(entry):
    """Header (name, pins, attributes) and routing statements of a net."""
    match = re.search(r"\+ ROUTED ", entry)
    if not match:
        return entry, []
    head = entry[:match.start()].rstrip()
    rest = entry[match.end():]
    tail = re.search(r"\n\s*\+ (?!ROUTED)", rest)
    if tail:
        head = head + " " + rest[tail.start():].strip()
        rest = rest[:tail.start()]
    statements = [s.strip() for s in re.split(r"\bNEW\b", rest) if s.strip()]
    return head, statements


def special_wiring(statements, widths, rule_widths, scale):
    """Regular routing statements as special wiring lines."""
    lines = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        if layer not in widths:
            raise Unreadable(f"layer {layer} has no width")
        width = widths[layer] * scale if taper or layer not in rule_widths else rule_widths[layer]
        half = width / 2
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise Unreadable(f"point {values} in: {statement}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = half if len(values) == 2 else int(values[2])
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unreadable(f"patch in: {statement}")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y, _ = points[-1]
                lines.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 7
            elif re.match(r"^[A-Za-z]\w*$", token) and points and index == len(tokens) - 1:
                x, y, _ = points[-1]
                lines.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {token}")
                index += 1
            else:
                raise Unreadable(f"token {token} in: {statement}")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = sorted([(x1, e1), (x2, e2)])
                box = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
            elif x1 == x2:
                low, high = sorted([(y1, e1), (y2, e2)])
                box = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
            else:
                raise Unreadable(f"diagonal wire in: {statement}")
            lines.append(f"+ RECT {layer} ( {int(box[0])} {int(box[1])} ) ( {int(box[2])} {int(box[3])} )")
    return lines


def read_rules(text, scale):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for chunk in re.split(r"(?m)^\s*- ", section.group(1)):
            words = chunk.split()
            if not words:
                continue
            rules[words[0]] = {layer: int(width) for layer, width in
                               re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", chunk)}
    return rules


def plain(name):
    return name.replace("\\", "")


def read_changed(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def hold(args):
    with open(args.def_path) as handle:
        text = handle.read()
    changed = read_changed(args.changed)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.tech_lef)
    rules = read_rules(text, scale)
    before, body, after = split_sections(text)
    regular = []
    special = []
    held_shapes = 0
    for name, entry in net_entries(body):
        if plain(name) in changed:
            head, statements = parts(entry)
            regular.append(head)
            continue
        head, statements = parts(entry)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        lines = special_wiring(statements, widths, rule_widths, scale)
        held_shapes += len(lines)
        special.append(head + ("\n      " + "\n      ".join(lines) if lines else ""))
    missing = changed - {plain(name) for name, entry in net_entries(body)}
    if missing:
        raise Unreadable(f"changed nets not in the DEF: {sorted(missing)[:5]}")

    special_section = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.M | re.S)
    if not special_section:
        raise Unreadable("no SPECIALNETS section")
    count = int(special_section.group(1)) + len(special)
    merged = (f"SPECIALNETS {count} ;\n" + special_section.group(2) +
              "".join(f"    - {entry} ;\n" for entry in special) + "END SPECIALNETS\n")
    before = before[:special_section.start()] + merged + before[special_section.end():]
    with open(args.out, "w") as handle:
        handle.write(before)
        handle.write(f"NETS {len(regular)} ;\n")
        handle.write("".join(f"    - {entry} ;\n" for entry in regular))
        handle.write("END NETS\n")
        handle.write(after)
    print(f"eco2_wiring: {len(special)} nets held as special wiring ({held_shapes} shapes), "
          f"{len(regular)} left to route")


def splice(args):
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    changed = read_changed(args.changed)
    before, body, after = split_sections(text)
    routed = {plain(name): entry for name, entry in net_entries(split_sections(routed_text)[1])}
    entries = []
    spliced = 0
    for name, entry in net_entries(body):
        if plain(name) in changed:
            if plain(name) not in routed:
                raise Unreadable(f"changed net {name} is not in the routed DEF")
            head, statements = parts(entry)
            routed_head, routed_statements = parts(routed[plain(name)])
            if statements:
                raise Unreadable(f"changed net {name} still has wiring in the edited DEF")
            if not routed_statements and head.count("(") > 1:
                raise Unreadable(f"changed net {name} was not routed")
            if routed_statements:
                entry = head + "\n      + ROUTED " + "\n      NEW ".join(routed_statements)
                spliced += 1
        entries.append(entry)
    with open(args.out, "w") as handle:
        handle.write(before)
        handle.write(f"NETS {len(entries)} ;\n")
        handle.write("".join(f"    - {entry} ;\n" for entry in entries))
        handle.write("END NETS\n")
        handle.write(after)
    print(f"eco2_wiring: wiring of {spliced} of {len(changed)} changed nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_path", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_path", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"eco2_wiring: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
