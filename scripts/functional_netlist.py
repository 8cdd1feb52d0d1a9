#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# functional_netlist.py : netlist copy without scan outputs and taps
# -----------------------------------------------------------------------------
"""Copy a flat netlist for a functional equivalence check.

The scan-out ports, which the RTL ties to zero, become internal wires, and
instances of physical-only cells (taps, fill) are dropped.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[], help="output port to make internal")
    parser.add_argument("--drop", action="append", default=[], help="cell name prefix to remove")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("no module header found")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"port {port} not in the module header")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"expected one output declaration of {port}, found {count}")

    dropped = 0
    for prefix in args.drop:
        instance = re.compile(r"^\s*" + re.escape(prefix) + r"\w*\s+[^;]*;\n", re.M)
        text, count = instance.subn("", text)
        dropped += count

    open(args.output, "w").write(text)
    print(f"{args.output}: {len(args.port)} ports made internal, {dropped} instances dropped")


if __name__ == "__main__":
    main()
