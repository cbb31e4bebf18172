#!/usr/bin/env python3
"""Where the clock and SRAM switching goes on the workload, and whether it serves the function.

Usage: power_activity.py TABLE ACTIVITY [CYCLE_NS]

TABLE is what scripts/power_split.tcl writes (each instance with its class, power and
clock driver); ACTIVITY is the pin activity that the sign-off command's power check
simulated on the workload (one `set "::so::activity(PIN)" {RATE DUTY}` line per pin,
RATE in transitions per second). CYCLE_NS is the clk period of the workload run.

It prints three tables in the project's Markdown form:
- each SRAM: the share of cycles with its chip enable and its write enable high, the
  clock edges it takes per cycle, and its clock-pin power;
- each clock gate family (copies of one RTL gate, indices folded): registers, copies,
  mean enable duty and the registers' clock-pin power;
- the register banks that no gate covers (indices folded): registers, the share of
  cycles in which their outputs change, and their clock-pin power.
"""
import collections
import re
import sys


def read_activity(path):
    activity = {}
    prefix = 'set "::so::activity('
    with open(path) as lines:
        for line in lines:
            if not line.startswith(prefix):
                continue
            end = line.find(')"')
            braces = line.find("{"), line.find("}")
            if end < 0 or braces[0] < 0 or braces[1] < braces[0]:
                sys.exit(f"power_activity: cannot read {line!r}")
            pin = line[len(prefix):end].replace("\\", "")
            rate, duty = line[braces[0] + 1:braces[1]].split()
            activity[pin] = (float(rate), float(duty))
    if not activity:
        sys.exit(f"power_activity: no pin activity in {path}")
    return activity


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def fold(name):
    name = re.sub(r"_split\d+$", "", name)
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_activity.py TABLE ACTIVITY [CYCLE_NS]")
    cycle_ns = float(sys.argv[3]) if len(sys.argv) > 3 else 0.8889
    edges_per_s = 1e9 / cycle_ns
    activity = read_activity(sys.argv[2])
    rows = []
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[-1] != "clock_driver":
            sys.exit("power_activity: the table has no clock_driver column")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_activity: cannot read line {line!r}")
            rows.append(dict(zip(header, fields)))
    cells = {row["instance"]: row for row in rows}

    def duty(instance, pin):
        key = pin_key(instance, pin)
        if key not in activity:
            sys.exit(f"power_activity: no activity for {key}")
        return activity[key]

    print("| SRAM | Cycles with CE | Cycles with WE | Clock edges per cycle | Clock driver | Clock-pin power (mW) |")
    print("|---|---|---|---|---|---|")
    for row in rows:
        if row["class"] != "macro":
            continue
        name = row["instance"]
        ce = duty(name, "ce_in")[1]
        we_rate, we = duty(name, "we_in")
        clock_rate = duty(name, "clk")[0]
        power = float(row["internal_w"]) * 1e3
        print(f"| {name} | {100 * ce:.1f}% | {100 * we:.2f}% | {clock_rate / 2 / edges_per_s:.3f} "
              f"| {cells.get(row['clock_driver'], {}).get('cell', row['clock_driver'])} | {power:.2f} |")
    print()

    gates = collections.defaultdict(lambda: [0, set(), 0.0, 0.0])
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row["class"] != "register":
            continue
        driver = cells.get(row["clock_driver"])
        pin_power = float(row["clock_pin_w"]) * 1e3
        if driver is not None and driver["class"] == "gate":
            family = gates[fold(driver["instance"])]
            family[0] += 1
            if driver["instance"] not in family[1]:
                family[1].add(driver["instance"])
                family[2] += duty(driver["instance"], "ENA")[1]
            family[3] += pin_power
        else:
            output = "QN" if pin_key(row["instance"], "QN") in activity else "Q"
            rate = duty(row["instance"], output)[0]
            bank = banks[fold(row["instance"])]
            bank[0] += 1
            bank[1] += rate / edges_per_s
            bank[2] += pin_power

    print("| Clock gate | Registers | Copies | Mean enable duty | Register clock pins (mW) |")
    print("|---|---|---|---|---|")
    for name, (count, copies, duty_sum, power) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
        print(f"| {name} | {count:,} | {len(copies)} | {duty_sum / len(copies):.3f} | {power:.2f} |")
    print()

    total = sum(bank[0] for bank in banks.values())
    print(f"Registers behind no clock gate: {total:,}")
    print()
    print("| Register bank | Registers | Output changes per cycle | Clock pins (mW) |")
    print("|---|---|---|---|")
    for name, (count, changes, power) in sorted(banks.items(), key=lambda kv: -kv[1][2]):
        if count < 8 and power < 0.02:
            continue
        print(f"| {name} | {count:,} | {changes / count:.4f} | {power:.2f} |")


if __name__ == "__main__":
    main()
