#!/usr/bin/env python3
"""Power by group and by unit, from the table that scripts/power_split.tcl writes.

Usage: power_groups.py TABLE [LIMITS]

Groups: SRAM macros (Liberty), clock tree buffers and inverters, clock gates, register
clock pins, registers (the rest of their power), combinational logic. LIMITS is the
sign-off limits file, whose power.macro_mw gives the flat power that the specification
adds for each SRAM to its Liberty figure. Units are the first level of the
hierarchy; cells at the top (the clock tree, port buffers, leaf buffers) count as top.
"""
import collections
import sys
import tomllib


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_groups.py TABLE [LIMITS]")
    flat = {}
    if len(sys.argv) > 2:
        with open(sys.argv[2], "rb") as limits:
            flat = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    macro_mw = 0.0
    macro_count = 0
    groups = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name in (
        "SRAM macros (Liberty)", "Clock tree buffers and inverters", "Clock gates",
        "Register clock pins", "Registers, other than clock pins", "Combinational logic"))
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rows = 0
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "clock_driver"]:
            sys.exit(f"power_groups: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"power_groups: cannot read line {line!r}")
            name, cell, kind = fields[:3]
            internal, switching, leakage, clock_pin = (float(value) * 1e3 for value in fields[3:7])
            rows += 1
            if kind == "macro":
                macro_mw += flat.get(cell, 0.0)
                macro_count += 1
                entries = [("SRAM macros (Liberty)", internal, switching, leakage)]
            elif kind == "tree":
                entries = [("Clock tree buffers and inverters", internal, switching, leakage)]
            elif kind == "gate":
                entries = [("Clock gates", internal, switching, leakage)]
            elif kind == "register":
                entries = [("Register clock pins", clock_pin, 0.0, 0.0),
                           ("Registers, other than clock pins", internal - clock_pin, switching, leakage)]
            elif kind == "logic":
                entries = [("Combinational logic", internal, switching, leakage)]
            else:
                sys.exit(f"power_groups: unknown class {kind} of {name}")
            for group, i, s, l in entries:
                entry = groups[group]
                entry[0] += 1 if group != "Register clock pins" else 0
                entry[1] += i
                entry[2] += s
                entry[3] += l
            unit = name.split("/")[0] if "/" in name else "top"
            for _, i, s, l in entries:
                units[unit][1] += i
                units[unit][2] += s
                units[unit][3] += l
            units[unit][0] += 1
    if rows == 0:
        sys.exit("power_groups: the table is empty")
    groups["Register clock pins"][0] = groups["Registers, other than clock pins"][0]

    def line(name, count, internal, switching, leakage):
        total = internal + switching + leakage
        return f"| {name} | {count:,} | {internal:.2f} | {switching:.2f} | {leakage:.2f} | {total:.2f} |"

    print("| Group | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |")
    print("|---|---|---|---|---|---|")
    total = [0.0, 0.0, 0.0]
    for name, (count, internal, switching, leakage) in groups.items():
        print(line(name, count, internal, switching, leakage))
        total = [total[0] + internal, total[1] + switching, total[2] + leakage]
    clock = [sum(groups[g][k] for g in ("Clock tree buffers and inverters", "Clock gates", "Register clock pins"))
             for k in (1, 2, 3)]
    print(line("Clock network (tree, gates, register clock pins)", 0, *clock).replace("| 0 |", "| |"))
    print(line("Sum of the table", rows, *total))
    if macro_mw:
        print(f"| SRAM macros (power.macro_mw of the limits) | {macro_count} | | | | {macro_mw:.2f} |")
        print(f"| Sum with the flat SRAM power | | | | | {sum(total) + macro_mw:.2f} |")
    print()
    print("| Unit | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |")
    print("|---|---|---|---|---|---|")
    for unit, (count, internal, switching, leakage) in sorted(units.items(), key=lambda kv: -sum(kv[1][1:])):
        print(line(unit, count, internal, switching, leakage))


if __name__ == "__main__":
    main()
