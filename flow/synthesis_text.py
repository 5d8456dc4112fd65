#!/usr/bin/env python3
# =============================================================================
# synthesis_text.py  RTL copy that synthesis reads
# =============================================================================
"""Copy the RTL for synthesis without the engine's scan_mode port.

Only the engine's checks and those of its pack stage read scan_mode. Any
change of the engine's port list makes synthesis draw every cell of the
design anew, and the signed-off layouts were built from the netlists of the
text without that port. The copy therefore drops the port, its two
connections, and masks those checks with scan_en as before. Every other
file is copied unchanged. Each edit must match exactly once, or the script
stops.
"""

import argparse
import os
import re
import sys

# Port and connection lines that only the checks need
PORT = re.compile(r"^\s*input\s+logic\s+scan_mode,\n", re.M)
CONNECTION = re.compile(r"^\s*\.scan_mode\s+\(scan_mode\),\n", re.M)
MASK = "!scan_mode"


def fail(text):
    sys.exit(f"synthesis_text: {text}")


def drop_once(pattern, text, where):
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{where}: {len(found)} matches, one expected")
    return pattern.sub("", text, count=1)


def drop_in_instance(text, instance, where):
    start = re.search(rf"^\s*{instance} \(\n", text, re.M)
    if start is None:
        fail(f"{where}: no instance '{instance}'")
    end = text.find(");", start.end())
    body = drop_once(CONNECTION, text[start.end():end], where)
    return text[:start.end()] + body + text[end:]


def mask_once(text, where):
    if text.count(MASK) != 1:
        fail(f"{where}: {text.count(MASK)} masks on scan_mode, one expected")
    return text.replace(MASK, "!scan_en")


def edit(name, text):
    if name == "fbc.sv":
        return drop_in_instance(text, r"fbc_engine u_engine", name)
    if name == "fbc_engine.sv":
        text = drop_once(PORT, text, name)
        text = drop_in_instance(text, r"fbc_engine_pack u_pack", name)
        return mask_once(text, name)
    if name == "fbc_engine_pack.sv":
        text = drop_once(PORT, text, name)
        return mask_once(text, name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("files", nargs="+", help="RTL files, as design.json lists them")
    args = parser.parse_args()

    edited = set()
    for path in args.files:
        with open(path) as source:
            text = source.read()
        if os.path.isabs(path):
            fail(f"{path}: paths must be relative to the tree")
        name = os.path.basename(path)
        copy = edit(name, text)
        if copy != text:
            edited.add(name)
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as out:
            out.write(copy)

    missing = {"fbc.sv", "fbc_engine.sv", "fbc_engine_pack.sv"} - edited
    if missing:
        fail(f"not edited: {' '.join(sorted(missing))}")
    print(f"synthesis_text: {len(args.files)} files copied to {args.out}, "
          f"engine port taken out of {' '.join(sorted(edited))}")


if __name__ == "__main__":
    main()
