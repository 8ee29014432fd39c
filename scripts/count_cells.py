#!/usr/bin/env python3
"""Cells, area and threshold flavour of a flat netlist, by unit.

Registers, clock gates and macros carry their unit in their names. Made-up
logic names do not, so each logic cell is given the unit of the nearest named
cell that it feeds, or failing that, of the nearest one that feeds it.
"""
import argparse
import gzip
import re
import sys
from collections import defaultdict

UNITS = [
    ("lanes", r"g_lane\[\d+\]\.u_lane\."),
    ("queue", r"u_queue\."),
    ("decoders", r"g_dec\[\d+\]\.u_decoder\."),
    ("gathers", r"g_port\[\d+\]\.u_gather\."),
    ("output ports", r"g_port\[\d+\]\.u_out\."),
    ("apb", r"u_apb\."),
    ("mbist", r"u_mbist\."),
    ("reset synchronizers", r"u_(core|apb)_reset\."),
]


def read_liberty(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?output", line)
                if found and cell and pin:
                    outputs[cell].add(pin)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas, outputs


def instances(netlist):
    text = open(netlist).read()
    body = text.split(");", 1)[1]
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        nets = {pin: net.strip() for pin, net in connection.findall(pins)}
        yield master, name.lstrip("\\"), nets


def unit_of(name):
    return next((label for label, rule in UNITS if re.match(rule, name)), None)


def attribute(cells, outputs):
    drivers = {}
    readers = defaultdict(list)
    for name, (master, nets) in cells.items():
        for pin, net in nets.items():
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                readers[net].append(name)
    units = {name: unit_of(name) for name in cells}
    for forward in (False, True):
        frontier = [name for name, unit in units.items() if unit]
        while frontier:
            following = []
            for name in frontier:
                master, nets = cells[name]
                for pin, net in nets.items():
                    is_output = pin in outputs.get(master, ())
                    if forward and is_output:
                        neighbours = readers.get(net, [])
                    elif not forward and not is_output:
                        neighbours = [drivers[net]] if net in drivers else []
                    else:
                        continue
                    for other in neighbours:
                        if units[other] is None:
                            units[other] = units[name]
                            following.append(other)
            frontier = following
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_64x64")
    args = parser.parse_args()
    areas, outputs = read_liberty(args.lib)
    macros = set(args.macros.split(","))
    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    slvt = 0
    total = 0
    missing = set()
    cells = {name: (master, nets) for master, name, nets in instances(args.netlist)}
    units = attribute(cells, outputs)
    for name, (master, nets) in cells.items():
        if master in macros:
            continue
        unit = units[name] or "top and other"
        total += 1
        count[unit] += 1
        if master not in areas:
            missing.add(master)
        area[unit] += areas.get(master, 0.0)
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
        if master.endswith("_SL"):
            slvt += 1
    if missing and args.lib:
        print("error: no Liberty area for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1
    if total == 0:
        print("error: no cell found in " + args.netlist, file=sys.stderr)
        return 1
    if not args.lib:
        print("error: give the Liberty files with --lib", file=sys.stderr)
        return 1
    print(f"{'unit':22s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for label in [u[0] for u in UNITS] + ["top and other"]:
        print(f"{label:22s} {count[label]:8d} {flops[label]:7d} {area[label]:10.1f}")
    print(f"{'total':22s} {total:8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")
    print(f"SLVT cells {slvt} of {total} ({100.0 * slvt / total:.1f}%)")
    drivers = {}
    for name, (master, nets) in cells.items():
        for pin, net in nets.items():
            if pin in outputs.get(master, ()):
                drivers[net] = master
    registers = [nets for master, nets in cells.values() if master.startswith(("DFF", "SDF"))]
    gated = sum(1 for nets in registers if drivers.get(nets.get("CLK"), "").startswith("ICG"))
    print(f"flops behind a clock gate {gated} of {len(registers)} ({100.0 * gated / max(1, len(registers)):.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
