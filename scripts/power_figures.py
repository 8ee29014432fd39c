#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from netlist import Netlist

WINDOWS = ("full_load", "partial_load", "idle")
LIMITS = {"partial_load": 35.0, "idle": 15.0}   # percent of full load
# Macro power by the specification's figures: mW when accessed every cycle, and when disabled
MACRO_MW = {"fakeram_256x64": (2.5, 0.1), "fakeregfile_64x64": (1.5, 0.1)}
MACRO_ENABLES = {"fakeram_256x64": ("ce_in",), "fakeregfile_64x64": ("ren_in", "wen_in")}
SCOPE = ("sakaraha_ecc_tb", "dut")


class Miss(Exception):
    pass


def run(command, what, log):
    if os.path.exists(log):
        os.remove(log)
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    if subprocess.run(command).returncode != 0:
        raise Miss(f"{what} failed")


def figures_of(log):
    lines = open(log).read().splitlines()
    if "BENCH PASS" not in lines:
        raise Miss(f"the workload run on the netlist did not pass, see {log}")
    times = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+)_ns (\d+(?:\.\d+)?)$", line)
        if found:
            times[found.group(1)] = float(found.group(2))
    windows = {}
    for window in WINDOWS:
        if f"{window}_start" not in times or f"{window}_end" not in times:
            raise Miss(f"the workload run printed no {window} window, see {log}")
        windows[window] = (times[f"{window}_start"], times[f"{window}_end"])
    return windows


def read_net_activity(path):
    """Net activity (T0, T1, TX, TC) in the testbench's DUT scope, and the window's duration."""
    text = open(path).read()
    found = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not found:
        raise Miss(f"{path} has no duration")
    duration = int(found.group(1))
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    if not scale:
        raise Miss(f"{path} has no time scale")
    duration_ns = duration * int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    scope = re.search(r"\(INSTANCE\s+%s\s*\(INSTANCE\s+%s\s*\(NET(.*?)\n\)\n" % SCOPE, text, re.S)
    if not scope:
        raise Miss(f"{path} has no net list for {'.'.join(SCOPE)}")
    nets = {}
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
    for line in scope.group(1).strip().splitlines():
        parsed = entry.match(line.strip())
        if not parsed:
            raise Miss(f"{path}: unparsed line {line.strip()!r}")
        name = parsed.group(1).replace("\\", "")
        nets[name] = tuple(int(value) for value in parsed.groups()[1:])
    return f"{scale.group(1)} {scale.group(2)}", duration, duration_ns, nets


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_activity(path, timescale, duration, nets, design):
    """SAIF with the activity of every cell pin, which the power analysis annotates pin by pin."""
    missing = set()
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {timescale})\n")
        handle.write(f"(DURATION {duration})\n(INSTANCE {SCOPE[0]}\n(INSTANCE {SCOPE[1]}\n(NET\n")
        for name, (t0, t1, tx, tc) in nets.items():
            handle.write(f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        handle.write(")\n")
        for instance, (_master, pins) in design.instances.items():
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, net in pins.items():
                net = net.lstrip("\\")
                if net not in nets:
                    missing.add(net)
                    continue
                t0, t1, tx, tc = nets[net]
                handle.write(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            handle.write(")\n)\n")
        handle.write(")\n)\n)\n")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--simulator", required=True, help="command that runs TOP LOG [--activity ..] SOURCES..")
    parser.add_argument("--layout", required=True, help="command that runs a layout tool script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-full-load-mw", type=float, default=None,
                        help="ceiling on the full-load standard-cell power")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    simulator = shlex.split(args.simulator)
    sources = args.models + [args.netlist] + args.bench
    design_file = json.load(open("design.json"))
    top = design_file["bench"]["top"]
    plusargs = ["+test=workload", f"+period_ns={design_file['clocks'][0]['period_ns']}"]

    # WORKLOAD ON THE NETLIST
    log = os.path.join(args.out, "workload.log")
    run(simulator + [top, log] + sources + plusargs, "the workload run on the netlist", log)
    windows = figures_of(log)
    design = Netlist(args.netlist)

    # ACTIVITY PER WINDOW
    saifs = []
    enables = {}
    for window, (start, end) in windows.items():
        start_ps, end_ps = int(round(start * 1000)), int(round(end * 1000))
        net_saif = os.path.join(args.out, f"{window}.net.saif")
        window_log = os.path.join(args.out, f"{window}.log")
        if os.path.exists(net_saif):
            os.remove(net_saif)
        run(simulator + [top, window_log, "--activity", net_saif, ".".join(SCOPE), str(start_ps), str(end_ps)]
            + sources + plusargs, f"the {window} activity run", window_log)
        timescale, duration, duration_ns, nets = read_net_activity(net_saif)
        if abs(duration_ns - (end - start)) > 1.0:
            raise Miss(f"{net_saif} covers {duration_ns:.1f} ns, not the {end - start:.1f} ns of the {window} window")
        pin_saif = os.path.join(args.out, f"{window}.saif")
        missing = write_pin_activity(pin_saif, timescale, duration, nets, design)
        if missing:
            raise Miss(f"{len(missing)} nets of the netlist have no activity in {net_saif}, such as {sorted(missing)[0]}")
        saifs += [window, pin_saif]
        enables[window] = (duration, {
            instance: (master, [nets[pins[pin].lstrip("\\")] for pin in MACRO_ENABLES[master]])
            for instance, (master, pins) in design.instances.items() if master in MACRO_ENABLES})

    # POWER AT THE TYPICAL CORNER
    environment = dict(os.environ, POWER_DB=args.db, POWER_OUT=args.out, POWER_SAIFS=" ".join(saifs),
                       POWER_SPEF=args.spef)
    if os.path.exists(os.path.join(args.out, "power.tsv")):
        os.remove(os.path.join(args.out, "power.tsv"))
    command = f"{args.layout} scripts/power_report.tcl"
    print("+ " + command, flush=True)
    report_log = os.path.join(args.out, "power_report.log")
    with open(report_log, "w") as handle:
        if subprocess.run(command, shell=True, env=environment, stdout=handle,
                          stderr=subprocess.STDOUT).returncode != 0:
            raise Miss(f"power analysis failed, see {report_log}")
    power = {}
    for line in open(os.path.join(args.out, "power.tsv")).read().splitlines()[1:]:
        window, group, *values = line.split("\t")
        power[(window, group)] = [float(value) for value in values]
    for window in WINDOWS:
        for group in ("total", "macro", "pad"):
            if (window, group) not in power:
                raise Miss(f"power analysis gave no {group} power for {window}")
        # Every pin must take its activity from the run, so a database that
        # differs from the simulated netlist fails here.
        annotation = open(os.path.join(args.out, f"{window}.annotation.rpt")).read()
        left = re.search(r"^unannotated\s+(\d+)\s*$", annotation, re.M)
        if not left or int(left.group(1)) != 0:
            raise Miss(f"pins without activity in {window}: " + " ".join(annotation.split()))
        print(f"{window} activity: " + " ".join(annotation.split()))

    # FIGURES
    lines = []
    print(f"\nstandard-cell and macro power at the typical corner (TT, 0.7 V, 25 C), macro figures are estimates")
    print(f"{'window':14s} {'ns':>13s} {'cells mW':>9s} {'share':>7s} {'limit':>6s} "
          f"{'macros, Liberty mW':>19s} {'macros, enables mW':>19s}")
    cells = {window: 1e3 * (power[(window, "total")][3] - power[(window, "macro")][3] - power[(window, "pad")][3])
             for window in WINDOWS}
    failed = []
    for window in WINDOWS:
        start, end = windows[window]
        duration, macros = enables[window]
        estimate = 0.0
        for master, activities in macros.values():
            busy = min(1.0, sum(t1 + tx for _t0, t1, tx, _tc in activities) / duration)
            active, disabled = MACRO_MW[master]
            estimate += busy * active + (1.0 - busy) * disabled
        liberty = 1e3 * power[(window, "macro")][3]
        share = 100.0 * cells[window] / cells["full_load"] if cells["full_load"] > 0 else float("inf")
        limit = LIMITS.get(window)
        print(f"{window:14s} {start:6.0f}-{end:6.0f} {cells[window]:9.3f} {share:6.1f}% "
              f"{(f'{limit:.0f}%' if limit else ''):>6s} {liberty:19.3f} {estimate:19.3f}")
        lines.append(f"FIGURE {window}_cell_power_mw {cells[window]:.3f}")
        lines.append(f"FIGURE {window}_macro_power_mw {liberty:.3f}")
        lines.append(f"FIGURE {window}_macro_power_by_enables_mw {estimate:.3f}")
        if window != "full_load":
            lines.append(f"FIGURE {window}_share_pct {share:.1f}")
        if limit is not None and share > limit:
            failed.append(f"{window} standard-cell power is {share:.1f}% of full load, above {limit:.0f}%")

    if args.max_full_load_mw is not None and cells["full_load"] > args.max_full_load_mw:
        failed.append(f"full-load standard-cell power is {cells['full_load']:.3f} mW, "
                      f"above {args.max_full_load_mw:.3f} mW")

    # MACROS IN THE IDLE WINDOW
    duration, macros = enables["idle"]
    enabled = sorted(instance for instance, (_master, activities) in macros.items()
                     if any(t1 > 0 or tx > 0 for _t0, t1, tx, _tc in activities))
    if enabled:
        failed.append(f"{len(enabled)} macros enabled in the idle window, such as {enabled[0]}")
    lines.append(f"FIGURE idle_enabled_macros {len(enabled)}")
    print(f"macros enabled in the idle window: {len(enabled)} of {len(macros)}")

    with open(os.path.join(args.out, "power_figures.txt"), "w") as handle:
        handle.write(f"# Workload run on the netlist of {args.db}, power at the typical corner (TT, 0.7 V, 25 C).\n")
        handle.write("# Macro figures are estimates: the macros have a typical view only, and the Liberty view\n")
        handle.write("# charges every clock edge whatever the enable, while the enable-based figure takes the\n")
        handle.write("# specification's per-macro powers weighted by the share of cycles with an enable high.\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in failed:
        print(f"POWER FIGURES FAIL: {problem}")
    if failed:
        return 1
    print("POWER FIGURES PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Miss, OSError, ValueError, KeyError) as problem:
        print(f"POWER FIGURES FAIL: {problem}")
        sys.exit(1)
