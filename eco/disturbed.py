#!/usr/bin/env python3
"""Disturbed-cell share of the ECO revision"""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Logic cells of a DEF, fill, decap, taps and macros left out

def read_cells(path):
    print(f"Reading {path}")
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master):
            continue
        placement = PLACEMENT.search(rest)
        cells[name] = (master, placement.groups() if placement else None)
    return cells


def compare(base, eco):
    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    resized = []
    moved = []
    for name, (master, placement) in eco.items():
        if name not in base:
            continue
        base_master, base_placement = base[name]
        if master != base_master:
            resized.append(name)
        elif placement != base_placement:
            moved.append(name)
    return {"added": added, "resized": resized, "moved": moved, "removed": removed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO revision")
    parser.add_argument("--limit", type=float, default=2.0,
                        help="largest share of the base's logic cells that may change, in percent")
    parser.add_argument("--list", help="file to write the changed cells to")
    args = parser.parse_args()

    try:
        base = read_cells(args.base)
        eco = read_cells(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("Disturbed share: FAIL")
        return 1
    if not base:
        print("FAIL inputs: the base has no logic cells")
        print("Disturbed share: FAIL")
        return 1

    changes = compare(base, eco)
    total = sum(len(names) for names in changes.values())
    share = 100.0 * total / len(base)
    print(f"\nBase logic cells (fill, decap and taps excluded): {len(base)}")
    print(f"ECO logic cells: {len(eco)}\n")
    print(f"{'change':10} {'cells':>7} {'share':>8}")
    for kind, names in changes.items():
        print(f"{kind:10} {len(names):7d} {100.0 * len(names) / len(base):7.3f}%")
    print(f"{'sum':10} {total:7d} {share:7.3f}%")
    print(f"{'limit':10} {int(args.limit * len(base) / 100):7d} {args.limit:7.3f}%")

    # The table counts a resized cell once, as resized, even where it also
    # moved. Sign-off's cells_moved counts it as moved as well, so it
    # matches the second line below, not the table's moved row.
    shifted = sorted(name for name in changes["resized"] if eco[name][1] != base[name][1])
    examples = ", ".join(shifted[:8]) + (", ..." if len(shifted) > 8 else "")
    print(f"\nResized cells that also moved: {len(shifted)}" + (f" ({examples})" if shifted else ""))
    print(f"Cells moved, resized or not: {len(changes['moved']) + len(shifted)}")

    if args.list:
        with open(args.list, "w") as listing:
            for kind, names in changes.items():
                for name in names:
                    master = (eco.get(name) or base.get(name))[0]
                    listing.write(f"{kind} {name} {master}" + (" moved" if name in shifted else "") + "\n")
        print(f"\nChanged cells listed in {args.list}")

    failed = []
    new_flops = [name for name in changes["added"] if FLOP.match(eco[name][0])]
    if new_flops:
        print(f"FAIL flops: {len(new_flops)} flops or clock gates added, such as {new_flops[0]}")
        failed.append("flops")
    if share > args.limit:
        print(f"FAIL share: {share:.3f}% of the base's logic cells changed, over the limit of {args.limit}%")
        failed.append("share")
    print(f"\nDisturbed share: {'FAIL' if failed else 'PASS'} ({share:.3f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
