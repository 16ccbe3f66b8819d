#!/usr/bin/env python3
"""Routed layout checksums"""

import argparse
import hashlib
import os
import re
import sys

HEADER = """# Routed DEF checksums of the released layouts, one row for each part and
# revision, written by scripts/layout_checksums.py record from a rebuilt DEF
# whose MD5 begins with the prefix in a release or run record. The comment
# of a row names that record.
# part     revision  MD5 of 6_final.def
"""


class TableError(Exception):
    pass


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as def_file:
        for block in iter(lambda: def_file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    """Rows of the table by (part, revision): (MD5, comment)."""
    if not os.path.exists(path):
        raise TableError(f"the checksum table {path} does not exist")
    rows = {}
    with open(path) as table_file:
        for number, line in enumerate(table_file, 1):
            content, _, comment = line.partition("#")
            fields = content.split()
            if not fields:
                continue
            if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{32}", fields[2]):
                raise TableError(f"{path} line {number} is not 'part revision md5': {line.strip()}")
            key = (fields[0], fields[1])
            if key in rows:
                raise TableError(f"{path} has two rows for {fields[0]} {fields[1]}")
            rows[key] = (fields[2], comment.strip())
    return rows


def check(table, part, revision, def_path):
    """Return 0 when the DEF has the checksum of its row, 1 otherwise."""
    print(f"Checksum of {def_path} ({part} part, {revision} revision) against {table}")
    try:
        rows = read_table(table)
    except TableError as error:
        print(f"layout checksum: FAIL, {error}")
        return 1
    if (part, revision) not in rows:
        print(f"layout checksum: FAIL, {table} has no row for the {part} part's {revision} revision")
        return 1
    expected, comment = rows[(part, revision)]
    if not os.path.exists(def_path):
        print(f"layout checksum: FAIL, {def_path} does not exist")
        return 1
    try:
        found = md5_of(def_path)
    except OSError as error:
        print(f"layout checksum: FAIL, {def_path} can't be read: {error}")
        return 1
    print(f"  expected {expected} ({comment or 'no release given'})")
    print(f"  found    {found}")
    if found != expected:
        print(f"layout checksum: FAIL, the {part} part's {revision} revision differs from its released layout")
        return 1
    print(f"layout checksum: PASS, the {part} part's {revision} revision is the released layout")
    return 0


def record(args):
    found = md5_of(args.def_file)
    print(f"{args.def_file}: {found}")
    if not found.startswith(args.prefix):
        print(f"layout checksum: not recorded, the MD5 does not begin with the release record's {args.prefix}")
        return 1
    rows = read_table(args.table) if os.path.exists(args.table) else {}
    rows[(args.part, args.revision)] = (found, args.release)
    lines = [HEADER]
    for (part, revision), (value, comment) in rows.items():
        lines.append(f"{part:10s} {revision:9s} {value}  # {comment}\n")
    with open(args.table, "w") as table_file:
        table_file.write("".join(lines))
    print(f"Recorded the {args.part} part's {args.revision} revision in {args.table}")
    return 0


# Self-test: a copy of the DEF with one standard cell moved by one site

def move_one_cell(text):
    step = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not step or not section:
        raise TableError("the DEF has no rows or no COMPONENTS section")
    pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for found in re.finditer(pattern, section.group(1), re.M):
        if re.match(r"(FILLER|DECAP|TAPCELL)", found.group(2)):
            continue
        start = section.start(1) + found.start(3)
        end = section.start(1) + found.end(3)
        moved = int(found.group(3)) + int(step.group(1))
        return text[:start] + str(moved) + text[end:], f"{found.group(1)} ({found.group(2)}) moved by {step.group(1)} units"
    raise TableError("the DEF has no placed standard cell")


def selftest(args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file, encoding="latin-1", newline="") as def_file:
        text = def_file.read()
    moved_def = os.path.join(args.work, "one_cell_moved.def")
    own_table = os.path.join(args.work, "own_checksum.txt")
    no_row_table = os.path.join(args.work, "no_row.txt")
    try:
        moved_text, change = move_one_cell(text)
        rows = read_table(args.table)
    except TableError as error:
        print(f"layout checksum: SELFTEST FAIL, {error}")
        return 1
    with open(moved_def, "w", encoding="latin-1", newline="") as def_file:
        def_file.write(moved_text)
    with open(own_table, "w") as table_file:
        table_file.write(f"{args.part} {args.revision} {md5_of(args.def_file)}  # the unchanged DEF\n")
    with open(no_row_table, "w") as table_file:
        table_file.write("".join(f"{part} {revision} {value}\n" for (part, revision), (value, _) in rows.items()
                                 if (part, revision) != (args.part, args.revision)))
    print(f"Self-test copy: {change}, in {moved_def}")

    cases = [
        ("the unchanged DEF against its own checksum", own_table, args.def_file, 0),
        ("the copy with one cell moved against the unchanged DEF's checksum", own_table, moved_def, 1),
        ("the copy with one cell moved against the release table", args.table, moved_def, 1),
        ("the unchanged DEF against a table without its row", no_row_table, args.def_file, 1),
        ("a DEF that does not exist", args.table, os.path.join(args.work, "missing.def"), 1),
    ]
    failures = 0
    for title, table, def_path, expected in cases:
        print(f"\nSelf-test: {title}, expecting {'a pass' if expected == 0 else 'a failure'}")
        code = check(table, args.part, args.revision, def_path)
        if code != expected:
            print(f"SELFTEST FAIL {title}")
            failures += 1
        else:
            print(f"SELFTEST pass {title}")
    for path in (moved_def, own_table, no_row_table):
        os.remove(path)
    if failures:
        print(f"layout checksum: SELFTEST FAIL, {failures} of {len(cases)} cases went wrong")
        return 1
    print(f"layout checksum: SELFTEST PASS, {len(cases)} of {len(cases)} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("check", "record", "selftest"))
    parser.add_argument("--table", required=True, help="checksum table")
    parser.add_argument("--part", required=True, help="part of the row (base or ddr4800)")
    parser.add_argument("--revision", required=True, help="revision of the row (base or eco)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--prefix", help="record: the MD5 prefix of the release record, which the DEF must have")
    parser.add_argument("--release", help="record: the release that the row comes from, as the row's comment")
    parser.add_argument("--work", default="layout_checksums", help="selftest: folder for the broken copies")
    args = parser.parse_args()
    if args.mode == "check":
        return check(args.table, args.part, args.revision, args.def_file)
    if args.mode == "record":
        if not args.prefix or not args.release:
            parser.error("record needs --prefix and --release")
        try:
            return record(args)
        except (TableError, OSError) as error:
            print(f"layout checksum: not recorded, {error}")
            return 1
    return selftest(args)


if __name__ == "__main__":
    sys.exit(main())
