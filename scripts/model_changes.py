#!/usr/bin/env python3
"""How far one timing model's arcs moved from another's.

Reads two Liberty views of the block (an older release's and a newer one's,
same corner) and compares each timing table that both hold for the same pin,
related pin, timing type, condition and table name. The figure for an arc is
the change (new minus old, in the views' time unit) at the least slew and load
that both tables reach (the larger of the two tables' first index points on
each axis), each table read there by linear interpolation between its own
index points.

Prints, for each kind of arc, how many were compared, the median and the 95th
percentile of the absolute change, and the largest change with its pin.
A report, not a check: it exits 1 only when it cannot read what it compares
(no library group, no timing table, or arcs held by one view alone).

    python3 scripts/model_changes.py OLD.lib NEW.lib
"""
import re
import sys


def parse(path):
    text = open(path).read()
    if not re.search(r"^\s*library\s*\(", text, re.M):
        sys.exit(f"model_changes: {path}: no library group")
    templates = {}
    for m in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = m.group(2)
        idx = []
        for k in (1, 2):
            i = re.search(r'index_%d\("([^"]*)"\)' % k, body)
            idx.append([float(x) for x in i.group(1).split(",")] if i else None)
        templates[m.group(1)] = idx
    arcs = {}
    ctx = []
    cur = {}
    buf = None
    for line in text.split("\n"):
        s = line.strip()
        if buf is None:
            m = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", s)
            if m:
                ctx.append((m.group(1), m.group(2).strip('"')))
                if m.group(1) == "timing":
                    cur = {}
                continue
            if s.startswith("}"):
                if ctx:
                    ctx.pop()
                continue
            for key in ("related_pin", "timing_type", "sdf_cond"):
                m = re.match(key + r'\s*:\s*"?([^";]+)"?', s)
                if m:
                    cur[key] = m.group(1)
        if s.startswith("values") or buf is not None:
            buf = (buf or "") + s
            if ";" not in s:
                continue
            if any(k == "timing" for k, _ in ctx):
                rows = [[float(x) for x in r.split(",")] for r in re.findall(r'"([^"]*)"', buf)]
                pins = tuple(n for k, n in ctx if k == "pin")
                table, template = ctx[-1]
                i1, i2 = templates.get(template, [None, None])
                if template == "scalar":
                    i1 = [0.0]
                if i1 is None:
                    sys.exit(f"model_changes: {path}: template {template} of {pins} not found")
                if len(rows) == 1:
                    points = (i1, [0.0], [[v] for v in rows[0]])
                else:
                    points = (i1, i2, rows)
                key = (pins[-1] if pins else "", cur.get("related_pin", ""),
                       cur.get("timing_type", "combinational"), cur.get("sdf_cond", ""), table)
                arcs[key] = points
            buf = None
    if not arcs:
        sys.exit(f"model_changes: {path}: no timing table read")
    return arcs


def interp(axis, x):
    """Index pair and weight for x on an ascending axis (clamped)."""
    if len(axis) == 1 or x <= axis[0]:
        return 0, 0, 0.0
    for i in range(len(axis) - 1):
        if x <= axis[i + 1]:
            return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 1, len(axis) - 1, 0.0


def value(table, x, y):
    i1, i2, rows = table
    a0, a1, wa = interp(i1, x)
    b0, b1, wb = interp(i2, y)
    top = rows[a0][b0] * (1 - wb) + rows[a0][b1] * wb
    bot = rows[a1][b0] * (1 - wb) + rows[a1][b1] * wb
    return top * (1 - wa) + bot * wa


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    only = sorted(set(old) ^ set(new))
    kinds = {}
    for key in sorted(set(old) & set(new)):
        x = max(old[key][0][0], new[key][0][0])
        y = max(old[key][1][0], new[key][1][0])
        d = value(new[key], x, y) - value(old[key], x, y)
        kind = "transition" if "transition" in key[4] else key[2]
        kinds.setdefault(kind, []).append((abs(d), d, key))
    print(f"{'kind':22s} {'arcs':>6s} {'median':>8s} {'p95':>8s} {'largest':>9s}  pin (table)")
    for kind, rows in sorted(kinds.items()):
        rows.sort(key=lambda t: t[0])
        n = len(rows)
        big = rows[-1]
        print(f"{kind:22s} {n:6d} {rows[n // 2][0]:8.2f} {rows[int(n * 0.95)][0]:8.2f} {big[1]:+9.2f}  "
              f"{big[2][0]} ({big[2][4]})")
    if only:
        for key in only[:10]:
            print(f"only in {'old' if key in old else 'new'}: {key}")
        sys.exit(f"model_changes: {len(only)} arcs are held by one view alone")


if __name__ == "__main__":
    main()
