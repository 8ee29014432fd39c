#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys

# Figures that must be zero, whatever the pending list says.
HARD = {
    "unconstrained_endpoints": "unconstrained endpoints",
    "unmatched_constraints": "constraints that match nothing",
    "illegal_macros": "illegal macros",
    "unconnected_supply_pins": "supply pins off their net",
    "unrouted_nets": "unrouted nets",
}

# Figures that may miss only where the pending list names the sign-off item.
PENDABLE = {
    "router_violations": ("routing", "rules/*"),
    "setup_slack_slow": ("slack", "setup/func/SS"),
    "setup_slack_fast": ("slack", "setup/func/FF"),
    "hold_slack_slow": ("slack", "hold/func/SS"),
    "hold_slack_fast": ("slack", "hold/func/FF"),
}


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, design, check, item):
    full = f"{design}:{check}:{item}"
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]) or fnmatch.fnmatchcase(parts[2], item):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    failures = []
    report = args.reports / "checks.rpt"
    if not report.exists():
        print(f"FAIL: no report {report}")
        return 1

    # READ
    figures = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            failures.append(f"line {number} of {report} not understood: {line!r}")
            continue
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            failures.append(f"{fields[0]} is {fields[1]!r}, not a number")
            figures[fields[0]] = None
    for name in list(HARD) + list(PENDABLE):
        if name not in figures:
            failures.append(f"{name} missing from {report}")
    unknown = set(figures) - set(HARD) - set(PENDABLE) - {"macros", "unread_inputs"}
    for name in sorted(unknown):
        failures.append(f"{name} is not a figure this check knows")
    if figures.get("macros") is not None and figures["macros"] != 19:
        failures.append(f"{figures['macros']:.0f} macros found, 19 expected")
    if "unread_inputs" not in figures:
        failures.append(f"unread_inputs missing from {report}")
    elif figures["unread_inputs"]:
        print(f"note: {figures['unread_inputs']:.0f} input ports drive nothing and end no path")

    # JUDGE
    pending = read_pending(args.pending)
    for name, what in HARD.items():
        value = figures.get(name)
        if value is None:
            continue
        if value != 0:
            failures.append(f"{value:.0f} {what}")
        else:
            print(f"pass: no {what}")
    for name, (check, item) in PENDABLE.items():
        value = figures.get(name)
        if value is None:
            continue
        missed = value > 0 if name == "router_violations" else value < 0
        if not missed:
            print(f"pass: {name} {value:g}")
            continue
        key = listed(pending, args.design, check, item)
        if key:
            print(f"pending: {name} {value:g} (listed as {key})")
        else:
            failures.append(f"{name} {value:g}, and no row of {args.pending} lists {args.design}:{check}:{item}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"SUMMARY: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
