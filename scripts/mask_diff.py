#!/usr/bin/env python3
"""Masks that differ between two GDS files"""

import argparse
import os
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


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise ValueError(f"{path} has no top cell")
    return layout


def compare(layouts, names):
    """Print the comparison of every layer; return the names of the differing ones and of the drawing masks."""
    base, changed = layouts
    if base.dbu != changed.dbu:
        raise ValueError(f"database units differ ({base.dbu} and {changed.dbu})")

    # Compare every drawing layer that either file holds
    masks = dict(names)
    present = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    for key in present:
        masks.setdefault(key, f"{key[0]}/{key[1]}")
    differing = []
    same = []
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
        (differing if count else same).append(masks[key])
        print(f"{masks[key]:8s} {key[0]:>4d}/{key[1]:<3d} {result:10s} {count:8d}  {area:.4f}"
              f"   ({time.time() - started:.0f} s)", flush=True)
    print(f"Changed masks: {' '.join(differing) if differing else 'none'}")
    print(f"Unchanged masks: {' '.join(name for name in same if name in names.values()) or 'none'}")
    return differing


def judge(differing, allowed):
    extra = [name for name in differing if name not in allowed]
    if extra:
        print(f"mask_diff: FAIL: masks outside the allowed list changed: {' '.join(extra)}")
        return 1, extra
    print("mask_diff: PASS, every changed mask is allowed")
    return 0, extra


# Self-test: one signal wire on M5 moved by one track in a copy of the
# changed GDS, which is then compared with the unchanged file

SELFTEST_MASK = "M5"
SELFTEST_SHIFT_UM = 0.072


def move_one_shape(layout, names):
    keys = [key for key, name in names.items() if name == SELFTEST_MASK]
    index = layout.find_layer(*keys[0]) if keys else None
    if index is None:
        raise ValueError(f"the GDS has no {SELFTEST_MASK} layer")
    top = layout.top_cell()
    for shape in top.shapes(index).each():
        net = shape.property(1)
        if net in (None, "VDD", "VSS"):
            continue
        box = shape.bbox()
        shape.transform(db.Trans(round(SELFTEST_SHIFT_UM / layout.dbu), 0))
        return (f"{SELFTEST_MASK} shape of net {net} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um "
                f"moved by {SELFTEST_SHIFT_UM} um")
    raise ValueError(f"the top cell has no signal shape on {SELFTEST_MASK}")


def selftest(args, names):
    if args.allowed is None:
        print("mask_diff: SELFTEST FAIL, the self-test needs the allowed list")
        return 1
    if SELFTEST_MASK in args.allowed:
        print(f"mask_diff: SELFTEST FAIL, the allowed list {' '.join(args.allowed)} names {SELFTEST_MASK}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "one_m5_shape_moved.gds")
    print(f"Self-test: a copy of {args.changed} with one {SELFTEST_MASK} shape changed, against the file itself")
    layout = read_layout(args.changed)
    change = move_one_shape(layout, names)
    print(f"  {change}, written to {copy}")
    layout.write(copy)
    differing = compare([read_layout(args.changed), read_layout(copy)], names)
    code, extra = judge(differing, args.allowed)
    os.remove(copy)
    if code != 1 or extra != [SELFTEST_MASK] or differing != [SELFTEST_MASK]:
        print(f"mask_diff: SELFTEST FAIL, expected a failure on {SELFTEST_MASK} alone with the allowed list "
              f"{' '.join(args.allowed)}")
        return 1
    print(f"mask_diff: SELFTEST PASS, the changed {SELFTEST_MASK} shape fails the allowed list {' '.join(args.allowed)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="layer properties file with the layer names")
    parser.add_argument("--allowed", nargs="*", default=None,
                        help="masks that may change; any other changed mask fails")
    parser.add_argument("--selftest", action="store_true",
                        help="compare the changed GDS with a copy of it with one M5 shape moved, which must fail")
    parser.add_argument("--work", default="mask_diff", help="folder for the self-test's copy")
    args = parser.parse_args()

    names = layer_names(args.layers)
    try:
        if args.selftest:
            return selftest(args, names)
        differing = compare([read_layout(args.base), read_layout(args.changed)], names)
    except (ValueError, RuntimeError) as error:
        print(f"mask_diff: FAIL: {error}")
        return 1
    if args.allowed is not None:
        return judge(differing, args.allowed)[0]
    return 0


if __name__ == "__main__":
    sys.exit(main())
