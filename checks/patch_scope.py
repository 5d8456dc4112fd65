#!/usr/bin/env python3
"""Scope check of a derivative's patch.

The derivative's tree is release 1.1 with the ECO 1 patch and then one
patch of its own, which may set the engine count in the package and
nothing else (specification, section on the derivative's source). This
reads the patch as a unified diff and fails when it names any file but the
allowed one, when a changed line is not the allowed assignment, when it
holds a line that is neither a header, a hunk line nor a hunk mark, or
when it changes nothing at all.

Exit 0 on a patch within its scope, 1 on one outside it, 2 when the patch
can't be read.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--allow-file", required=True, help="the one path the patch may touch")
    parser.add_argument("--allow-line", required=True, help="regular expression of the one changed line")
    args = parser.parse_args()

    try:
        lines = open(args.patch).read().splitlines()
    except OSError as error:
        print(f"patch-scope: can't read {args.patch}: {error}")
        return 2

    allowed_line = re.compile(args.allow_line)
    files = []
    faults = []
    removed = added = 0
    in_hunk = False
    for number, line in enumerate(lines, 1):
        if line.startswith("--- ") or line.startswith("+++ "):
            path = line[4:].split("\t")[0].strip()
            if path != "/dev/null":
                path = path.split("/", 1)[1] if "/" in path else path
            files.append(path)
            in_hunk = False
            if path != args.allow_file:
                faults.append(f"line {number}: touches {path}")
            continue
        if line.startswith("@@ "):
            in_hunk = True
            continue
        if line.startswith("diff ") or line.startswith("index "):
            in_hunk = False
            continue
        if in_hunk and (line.startswith("-") or line.startswith("+")):
            if line.startswith("-"):
                removed += 1
            else:
                added += 1
            if not allowed_line.fullmatch(line[1:]):
                faults.append(f"line {number}: changes a line other than the allowed one: {line[1:].strip()}")
            continue
        if in_hunk and (line.startswith(" ") or line == "" or line.startswith("\\")):
            continue
        faults.append(f"line {number}: not part of a unified diff: {line[:60]}")

    if not files:
        faults.append("the patch names no file")
    if removed == 0 and added == 0:
        faults.append("the patch changes no line")

    touched = sorted(set(files))
    print(f"patch-scope: {args.patch} touches {', '.join(touched) or 'nothing'}; "
          f"{removed} line(s) removed, {added} added")
    if faults:
        for fault in faults:
            print(f"patch-scope FAIL: {fault}")
        return 1
    print(f"patch-scope PASS: only {args.allow_file}, only lines matching '{args.allow_line}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
