#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into a plain wire."""

import re
import sys


def remove_port(text, top, port):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_port(text, top, port))
    print(f"remove_port: {port} of {top} is now a wire in {target}")


if __name__ == "__main__":
    main()
