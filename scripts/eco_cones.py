#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py : new registers' fan-in cones for a netlist ECO
# -----------------------------------------------------------------------------
"""List the cells that a functional ECO adds to a routed netlist.

The new registers are the flip-flops of the patched synthesis netlist that
the routed netlist lacks. Their fan-in cones are copied back to registers,
named cells and ports that both netlists hold, which keep their names. The
patch file has one command a line:

    cell  INSTANCE MASTER       a new cell (registers keep their names)
    pin   INSTANCE PIN NET      NET is a new net, or old:INSTANCE/PIN or port:NAME
    clock INSTANCE REFERENCE    REFERENCE is an old register on the same clock net
"""

import argparse
import re
import sys
from collections import Counter

from scan_chains import read_netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7")
GENERATED = re.compile(r"^_\d+_$")
CONSTANT = re.compile(r"^\d+'[bB][01]$")
INFERRED = re.compile(r"\$_[A-Z0-9_]+_$")


def base(name):
    """A register's name without the kind that synthesis appends ($_DFFE_PP_)."""
    return INFERRED.sub("", name)


def drivers_of(module):
    drivers = {}
    for instance in module.instances.values():
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS or instance.master == "assign" and pin == "Y":
                drivers[net] = (instance, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="synthesis netlist of the patched RTL")
    parser.add_argument("routed", help="routed netlist of the released design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern that every new register must match (fnmatch-like, * only)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    _, patched_modules = read_netlist(args.patched)
    _, routed_modules = read_netlist(args.routed)
    patched = patched_modules[args.top]
    routed = routed_modules[args.top]
    drivers = drivers_of(patched)

    # New registers. A register may change only the kind that synthesis
    # appends to its name, when the patch adds a load to its next state.
    routed_registers = {base(name): name for name, instance in routed.instances.items()
                        if SEQUENTIAL.match(instance.master)}
    patched_registers = {base(name) for name, instance in patched.instances.items()
                         if SEQUENTIAL.match(instance.master)}
    new_registers = [instance for name, instance in patched.instances.items()
                     if SEQUENTIAL.match(instance.master) and base(name) not in routed_registers]
    patterns = [re.compile("^" + ".*".join(map(re.escape, text.split("*"))) + "$") for text in args.expect]
    for instance in new_registers:
        if patterns and not any(pattern.match(instance.name) for pattern in patterns):
            sys.exit(f"eco_cones: new register {instance.name} matches no --expect pattern")
    for key, name in routed_registers.items():
        if key not in patched_registers:
            sys.exit(f"eco_cones: register {name} of the routed netlist is missing from the patched one")

    # Fan-in cones, stopped at cells and ports that both netlists hold
    copied = {}
    new_nets = set()
    leaves = {}
    pending = [instance for instance in new_registers]
    for instance in new_registers:
        copied[instance.name] = instance
    while pending:
        instance = pending.pop()
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            if CONSTANT.match(net):
                sys.exit(f"eco_cones: {instance.name}/{pin} is tied to {net}; the patch has no tie cells")
            if net in patched.ports:
                leaves[net] = f"port:{net}"
                continue
            driver, driver_pin = drivers.get(net, (None, None))
            if driver is None:
                sys.exit(f"eco_cones: net {net} has no driver in the patched netlist")
            if driver.master == "assign":
                sys.exit(f"eco_cones: net {net} is driven by an assign; not handled")
            if SEQUENTIAL.match(driver.master) and base(driver.name) in routed_registers:
                leaves[net] = f"old:{routed_registers[base(driver.name)]}/{driver_pin}"
                continue
            if driver.name in routed.instances and not GENERATED.match(driver.name):
                leaves[net] = f"old:{driver.name}/{driver_pin}"
                continue
            new_nets.add(net)
            if driver.name not in copied:
                copied[driver.name] = driver
                pending.append(driver)

    # New names for generated cells and nets, so that none meets an old one
    rename = {}
    for name in copied:
        rename[name] = f"eco_{name.strip('_')}" if GENERATED.match(name) else name
    net_names = {net: f"eco_net_{index}" for index, net in enumerate(sorted(new_nets))}

    # Nets that new registers drive are new too
    for instance in new_registers:
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.patched} and {args.routed}\n")
        for name, instance in sorted(copied.items()):
            out.write(f"cell {{{rename[name]}}} {instance.master}\n")
        for name, instance in sorted(copied.items()):
            for pin, net in sorted(instance.pins.items()):
                if pin == "CLK":
                    continue
                if net in net_names:
                    target = net_names[net]
                elif net in leaves:
                    target = leaves[net]
                elif pin in OUTPUT_PINS:
                    continue
                else:
                    sys.exit(f"eco_cones: {name}/{pin} on {net} is neither new nor a leaf")
                out.write(f"pin {{{rename[name]}}} {pin} {{{target}}}\n")
        for instance in new_registers:
            clock = instance.pins.get("CLK")
            references = [routed_registers[base(other.name)] for other in patched.instances.values()
                          if other.pins.get("CLK") == clock and SEQUENTIAL.match(other.master)
                          and base(other.name) in routed_registers]
            if not references:
                sys.exit(f"eco_cones: no old register shares the clock of {instance.name}")
            prefix = instance.name.rsplit(".", 1)[0]
            near = [name for name in references if name.startswith(prefix)] or references
            out.write(f"clock {{{instance.name}}} {' '.join('{' + name + '}' for name in sorted(near))}\n")

    masters = Counter(instance.master for instance in copied.values())
    print(f"eco_cones: {len(new_registers)} new registers, {len(copied)} cells, "
          f"{len(net_names)} new nets, {len(leaves)} leaves")
    for master, count in sorted(masters.items()):
        print(f"eco_cones: {count:5d}  {master}")


if __name__ == "__main__":
    main()
