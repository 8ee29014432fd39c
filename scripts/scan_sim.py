#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import deque

from netlist import Netlist, output_pins

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class ChainError(Exception):
    pass


def next_elements(net, readers, instances, port_of):
    """Scan inputs and scan outputs reached from a net through buffers and inverters, with their inversion."""
    found = []
    queue = deque([(net, 0)])
    seen = set()
    while queue:
        net, inverted = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in port_of.get(net, []):
            found.append(("port", port, inverted))
        for name, pin in readers.get(net, []):
            master, nets = instances[name]
            if pin == "SI" and "SI" in nets:
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master):
                queue.append((nets["Y"].lstrip("\\"), inverted))
            elif pin == "A" and INVERTER.match(master):
                queue.append((nets["Y"].lstrip("\\"), inverted ^ 1))
    return found


def clock_root(net, drivers, instances):
    """Port at the root of a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net not in drivers:
            return net
        name, _pin = drivers[net]
        master, nets = instances[name]
        if master.startswith("ICG"):
            net = nets["CLK"].lstrip("\\")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = nets["A"].lstrip("\\")
        else:
            return f"{master} {name}"
    return "unresolved"


def trace(design, outputs, chains):
    drivers, readers = design.connections(outputs)
    instances = design.instances
    port_of = {}
    for port, net in design.aliases.items():
        port_of.setdefault(net, []).append(port)
    for net in list(readers) + list(drivers):
        if SCAN_OUT.match(net):
            port_of.setdefault(net, []).append(net)

    scan_flops = {name for name, (master, nets) in instances.items() if "SI" in nets}
    on_chain = set()
    table = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        inverted = 0
        length = 0
        domain = None
        while True:
            following = next_elements(net, readers, instances, port_of)
            if len(following) != 1:
                where = f"after {length} flops" if length else "at its scan input"
                what = ", ".join(f"{kind} {name}" for kind, name, _ in following) or "nothing"
                raise ChainError(f"chain {chain} {where} (net {net}) reaches {what}")
            kind, name, link_inverted = following[0]
            inverted ^= link_inverted
            if kind == "port":
                ending = int(SCAN_OUT.match(name).group(1))
                if ending != chain:
                    raise ChainError(f"chain {chain} ends at scan_out[{ending}]")
                break
            if name in on_chain:
                raise ChainError(f"chain {chain} reaches {name} a second time")
            on_chain.add(name)
            master, nets = instances[name]
            if domain is None:
                domain = clock_root(nets["CLK"].lstrip("\\"), drivers, instances)
            length += 1
            inverted ^= 1
            net = nets["QN"].lstrip("\\")
        table.append((chain, length, inverted, domain))
    missing = scan_flops - on_chain
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return table, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs TOP LOG SOURCES..")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # CHAINS
    try:
        design = Netlist(args.netlist)
        table, flops = trace(design, output_pins(args.models), args.chains)
    except (ChainError, ValueError, KeyError, OSError) as problem:
        print(f"SCAN SHIFT FAIL: {problem}")
        return 1
    chain_file = os.path.join(args.out, "chains.txt")
    with open(chain_file, "w") as handle:
        for chain, length, inverted, _domain in table:
            handle.write(f"{chain} {length} {inverted}\n")
    print(f"{'chain':>5s} {'flops':>6s} {'inverted':>8s}  clock")
    for chain, length, inverted, domain in table:
        print(f"{chain:5d} {length:6d} {inverted:8d}  {domain}")
    print(f"{sum(row[1] for row in table)} of {flops} scan flops on {len(table)} chains", flush=True)

    # SHIFT
    log = os.path.join(args.out, "scan_shift.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(args.simulator) + ["scan_shift_tb", log] + args.models + [args.netlist, args.bench,
                                                                                   f"+chains={chain_file}"]
    try:
        code = subprocess.run(command).returncode
    except OSError as problem:
        print(f"SCAN SHIFT FAIL: {problem}")
        return 1
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    reports = [line for line in lines if line.startswith("chain ")]
    for line in reports:
        print(line)
    passed = code == 0 and "SCAN SHIFT PASS" in lines and len(reports) == args.chains
    if not passed:
        print(f"SCAN SHIFT FAIL: see {log}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
