#!/usr/bin/env python3
"""Copy of a SPEF file without the nets named in a list.

The ECO times the nets that it changes on placement estimates and every other net on
the frozen route's extraction. A net whose pins changed keeps the frozen wires' parasitics
in the SPEF, which name none of its new pins, so its section is left out here and the
net keeps its estimate when the copy is read after the estimate.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef subset: cannot read '{line.strip()}'")
                name = names.get(fields[1], plain(fields[1]))
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if skipping:
        sys.exit("spef subset: the last net section has no *END")
    missing = len(drop) - dropped
    print(f"spef subset: {kept} nets kept, {dropped} left out, {missing} of the list not in the file")


if __name__ == "__main__":
    main()
