#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py : netlist cells against the approved list and SLVT cap
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"

SKIPPED_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "tri",
    "supply0", "supply1", "parameter", "localparam", "defparam", "genvar",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\])?\s*\(", re.S)


def read_modules(path):
    """Return {module: Counter(cell or module -> instances)} of a gate netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        # drop the port list, which ends at the first semicolon
        body = body.split(";", 1)[1] if ";" in body else ""
        counts = collections.Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in SKIPPED_KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: cannot read statement in {name}: {statement[:80]}")
            counts[instance.group(1)] += 1
        modules[name] = counts
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def flatten(modules, top):
    """Leaf cell counts under top, with each submodule multiplied out."""
    leaves = collections.Counter()

    def visit(module, factor, path):
        if module in path:
            raise ValueError(f"module {module} instantiates itself")
        for child, count in modules[module].items():
            if child in modules:
                visit(child, factor * count, path + [module])
            else:
                leaves[child] += factor * count

    visit(top, 1, [])
    return leaves


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the approved cell list.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", required=True, help="approved cells, one a line")
    parser.add_argument("--physical", help="taps, fillers and decaps, one a line; approved but not counted")
    parser.add_argument("--macro", action="append", default=[],
                        help="glob of macro or hardened block names (repeatable)")
    parser.add_argument("--top", help="top module (default: the one nobody instantiates)")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="SLVT cap in percent")
    args = parser.parse_args()

    try:
        with open(args.approved) as listing:
            approved = {line.strip() for line in listing if line.strip()}
        physical = set()
        if args.physical:
            with open(args.physical) as listing:
                physical = {line.strip() for line in listing if line.strip()}
        modules = read_modules(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_cells: FAIL: {error}")
        return 1
    if not approved:
        print(f"check_cells: FAIL: {args.approved} is empty")
        return 1

    # Top module
    if args.top:
        top = args.top
    else:
        children = {child for counts in modules.values() for child in counts}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            print(f"check_cells: FAIL: cannot tell the top module among {sorted(tops)}")
            return 1
        top = tops[0]
    if top not in modules:
        print(f"check_cells: FAIL: module {top} is not in {args.netlist}")
        return 1
    leaves = flatten(modules, top)

    # Classify
    macros = {cell: n for cell, n in leaves.items()
              if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.macro)}
    fill = sum(n for cell, n in leaves.items() if cell in physical)
    cells = {cell: n for cell, n in leaves.items() if cell not in macros and cell not in physical}
    refused = {cell: n for cell, n in cells.items() if cell not in approved}
    total = sum(cells.values())
    slvt = sum(n for cell, n in cells.items() if cell.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / total if total else 0.0

    print(f"check_cells: {args.netlist} (top {top})")
    print(f"  standard cells   {total:8d}")
    print(f"  SLVT cells       {slvt:8d}  {share:5.1f}%  (cap {args.slvt_max:.1f}%)")
    if fill:
        print(f"  physical cells   {fill:8d}  (not counted)")
    for cell in sorted(macros):
        print(f"  macro {cell:<24s} {macros[cell]:4d}")
    for cell in sorted(refused):
        print(f"  not approved {cell:<30s} {refused[cell]:6d}")

    failures = []
    if total == 0:
        failures.append("no standard cell found")
    if refused:
        failures.append(f"{sum(refused.values())} instances of {len(refused)} cells not approved")
    if share > args.slvt_max:
        failures.append(f"SLVT share {share:.1f}% over the cap of {args.slvt_max:.1f}%")
    for failure in failures:
        print(f"check_cells: FAIL: {failure}")
    if not failures:
        print("check_cells: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
