#!/usr/bin/env python3
"""Masks that differ between two GDS files"""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyp):
    """Layer names of a KLayout layer properties file, by layer and datatype.
    Layers that the file does not name are compared under their numbers."""
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)\s*</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        if name and source and name.group(2).lower() == "drawing":
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        sys.exit(f"mask_diff: FAIL: no drawing layers read from {lyp}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="layer properties file with the layer names")
    parser.add_argument("--allowed", nargs="*", default=None,
                        help="masks that may change; any other changed mask fails")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"mask_diff: FAIL: {path} has no top cell")
        layouts.append(layout)
    base, changed = layouts
    if base.dbu != changed.dbu:
        sys.exit(f"mask_diff: FAIL: database units differ ({base.dbu} and {changed.dbu})")

    # Compare every drawing layer that either file holds
    present = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    for key in present:
        names.setdefault(key, f"{key[0]}/{key[1]}")
    differing = []
    print(f"{'mask':8s} {'layer':>8s} {'result':10s} {'shapes':>8s}  area of difference (um2)")
    for key in sorted(present):
        started = time.time()
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        result = "differs" if count else "same"
        if count:
            differing.append(names[key])
        print(f"{names[key]:8s} {key[0]:>4d}/{key[1]:<3d} {result:10s} {count:8d}  {area:.4f}"
              f"   ({time.time() - started:.0f} s)", flush=True)
    print(f"Changed masks: {' '.join(differing) if differing else 'none'}")
    if args.allowed is not None:
        extra = [name for name in differing if name not in args.allowed]
        if extra:
            print(f"mask_diff: FAIL: masks outside the allowed list changed: {' '.join(extra)}")
            return 1
        print("mask_diff: PASS, every changed mask is allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
