#!/usr/bin/env python3
"""Compares a level's synthesized netlist, final DEF and final GDS with the hashes of a release.

The expected file has one line a view: HASH KIND PATH, with KIND netlist, def or gds, and # for comments.
A GDS is hashed with its write times set to zero (scripts/gds_hash.py), the others as they are.
--path KIND=PATH reads another file for a kind. Exit 1 on a missing file or a hash that differs, 2 on an
expected file that can't be read. With --write, the files named by --path are hashed into the expected file
instead, under the --comment lines.
"""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gds_hash import masked_hash  # noqa: E402

KINDS = ("netlist", "def", "gds")


def digest_of(kind, path):
    if kind == "gds":
        return masked_hash(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def write(args, paths):
    if sorted(paths) != sorted(KINDS):
        print(f"FAIL {args.label}: --write needs a --path for each of {', '.join(KINDS)}")
        return 2
    lines = [f"# {line}" for line in args.comment]
    for kind in KINDS:
        try:
            lines.append(f"{digest_of(kind, paths[kind])} {kind} {paths[kind]}")
        except (OSError, ValueError) as error:
            print(f"FAIL {args.label}: {kind} {paths[kind]}: {error}")
            return 1
    with open(args.expect, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.label}: wrote {args.expect}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", required=True)
    parser.add_argument("--label", default="release hashes")
    parser.add_argument("--path", action="append", default=[])
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--comment", action="append", default=[])
    args = parser.parse_args()

    overrides = {}
    for item in args.path:
        kind, _, path = item.partition("=")
        if kind not in KINDS or not path:
            print(f"FAIL {args.label}: bad --path {item}")
            return 2
        overrides[kind] = path

    if args.write:
        return write(args, overrides)

    try:
        lines = open(args.expect).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.label}: {error}")
        return 2
    expected = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in KINDS or len(fields[0]) != 64:
            print(f"FAIL {args.label}: {args.expect}:{number}: unparsed line")
            return 2
        expected.append(fields)
    if sorted(kind for _, kind, _ in expected) != sorted(KINDS):
        print(f"FAIL {args.label}: {args.expect} does not name each of {', '.join(KINDS)} once")
        return 2

    failed = False
    for digest, kind, path in expected:
        path = overrides.get(kind, path)
        try:
            actual = digest_of(kind, path)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.label}: {kind} {path}: {error}")
            failed = True
            continue
        if actual != digest:
            print(f"FAIL {args.label}: {kind} {path} hashes {actual[:16]}, the release {digest[:16]}")
            failed = True
        else:
            print(f"pass {args.label}: {kind} {path} {actual[:16]}")
    if failed:
        return 1
    print(f"PASS {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
