#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves the scan input (SI) or the scan "
                                     "enable (SE) of one flop of a netlist to a tie-low output.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name, up to its '$' suffix")
    parser.add_argument("--pin", choices=["SI", "SE"], default="SI")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # TIE-LOW NET
    tie = re.search(r"^\s*TIELOx1\w*\s+\S+\s*\(\s*\.L\(\s*(\S+?)\s*\)\s*\);", text, re.M)
    if not tie:
        print(f"no tie-low cell in {args.netlist}")
        return 1
    tie_net = tie.group(1)

    # SCAN PIN OF THE FLOP
    instance = re.compile(r"^(\s*SDF\w+\s+\\?" + re.escape(args.flop) + r"(?:\$\S*)?\s*\([^;]*?\." + args.pin
                          + r"\()([^()]*?)(\))", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        print(f"{len(found)} scan flops named {args.flop} in {args.netlist}, not one")
        return 1
    link = found[0]
    print(f"{args.flop}: {args.pin} moved from {link.group(2).strip()} to {tie_net}")
    text = text[:link.start(2)] + tie_net + text[link.end(2):]

    # A new file is renamed over the old, so that a linked copy is left alone.
    scratch = args.netlist + ".broken"
    with open(scratch, "w") as handle:
        handle.write(text)
    os.replace(scratch, args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
