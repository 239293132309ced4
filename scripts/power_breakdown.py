#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py  Power of a level by unit, group and register
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_COLUMNS = ["instance", "group", "unit", "total_w", "clock_pin_w", "clock_tree_w"]
GROUPS = ["clock", "sequential", "combinational", "macro"]


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, needed, numeric):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in needed if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in needed}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            row = {}
            for name in needed:
                value = fields[index[name]]
                if name in numeric:
                    try:
                        value = float(value)
                    except ValueError:
                        fail(f"{path}:{number}: {name} is not a number: {value!r}")
                row[name] = value
            if row["instance"] in rows:
                fail(f"{path}:{number}: instance {row['instance']} listed twice")
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path}: no instances")
    return rows


def register_name(instance):
    # Synthesis names a flop after its register and bit, then its cell type
    base = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def block_power(argument):
    cell, _, value = argument.partition("=")
    if not value:
        fail(f"--block {argument}: expected CELL=MW or CELL=report.json")
    if value.endswith(".json"):
        with open(value) as report:
            figures = json.load(report).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{value}: no figure power_mw")
        return cell, float(figures["power_mw"])
    try:
        return cell, float(value)
    except ValueError:
        fail(f"--block {argument}: {value!r} is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--classes", required=True, help="instances.tsv of power_report.tcl, same layout")
    parser.add_argument("--report", help="sign-off's report.json, for its group figures")
    parser.add_argument("--block", action="append", default=[], help="CELL=MW or CELL=report.json")
    parser.add_argument("--tolerance-pct", type=float, help="largest difference of the own run's total allowed")
    parser.add_argument("--out", required=True, help="prefix of the tables written")
    arguments = parser.parse_args()

    power = read_table(arguments.instances, POWER_COLUMNS, {"internal_w", "switching_w", "leakage_w", "total_w"})
    classes = read_table(arguments.classes, CLASS_COLUMNS, {"total_w", "clock_pin_w", "clock_tree_w"})
    blocks = dict(block_power(argument) for argument in arguments.block)

    # Cells of the layout alone (fill, taps) are not in the netlist
    unclassified = [name for name, row in power.items() if name not in classes]
    powered = [name for name in unclassified if power[name]["total_w"] != 0.0]
    if powered:
        fail(f"{len(powered)} instances with power have no class, first {powered[0]}")
    absent = [name for name in classes if name not in power]
    if absent:
        fail(f"{len(absent)} instances of {arguments.classes} are not in {arguments.instances}, first {absent[0]}")

    # Clock power goes to the units of the clock pins below each clock
    # cell, in the shares of the own run, scaled to sign-off's total
    own_clock = sum(row["total_w"] for row in classes.values() if row["group"] == "clock")
    signoff_clock = sum(power[name]["total_w"] for name, row in classes.items() if row["group"] == "clock")
    clock_scale = signoff_clock / own_clock if own_clock > 0 else 0.0

    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(float)
    registers = defaultdict(lambda: defaultdict(float))
    for name, row in classes.items():
        total = power[name]["total_w"]
        group = row["group"]
        unit = row["unit"]
        if group not in GROUPS:
            fail(f"{arguments.classes}: instance {name} has group {group!r}")
        if power[name]["cell"] in blocks:
            total = blocks[power[name]["cell"]] * 1e-3
            group = "block"
        pin_share = row["clock_pin_w"] / row["total_w"] if row["total_w"] > 0 else 0.0
        tree = row["clock_tree_w"] * clock_scale
        if group == "sequential":
            by_unit[unit]["clock_pin"] += total * pin_share
            by_unit[unit]["sequential_rest"] += total * (1.0 - pin_share)
            by_group["clock_pin"] += total * pin_share
            by_group["sequential_rest"] += total * (1.0 - pin_share)
            register = registers[register_name(name)]
            register["flops"] += 1
            register["clock_pin_w"] += total * pin_share
            register["clock_tree_w"] += tree
            register["total_w"] += total
            register["unit"] = unit
        elif group != "clock":
            by_unit[unit][group] += total
            by_group[group] += total
        if tree > 0:
            by_unit[unit]["clock"] += tree

    by_group["clock"] = signoff_clock
    grand = sum(by_group.values())
    columns = ["clock", "clock_pin", "sequential_rest", "combinational", "macro", "block"]

    # Groups
    with open(arguments.out + "groups.tsv", "w") as table:
        table.write("group\tpower_mw\tshare_pct\n")
        for group in columns:
            table.write(f"{group}\t{by_group[group] * 1e3:.4f}\t{100 * by_group[group] / grand:.2f}\n")
        table.write(f"total\t{grand * 1e3:.4f}\t100.00\n")

    # Units
    with open(arguments.out + "units.tsv", "w") as table:
        table.write("unit\t" + "\t".join(f"{column}_mw" for column in columns) + "\ttotal_mw\n")
        for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
            values = [by_unit[unit][column] * 1e3 for column in columns]
            table.write(unit + "\t" + "\t".join(f"{value:.4f}" for value in values) + f"\t{sum(values):.4f}\n")

    # Registers
    with open(arguments.out + "registers.tsv", "w") as table:
        table.write("register\tunit\tflops\tclock_pin_mw\tclock_tree_mw\ttotal_mw\n")
        for name in sorted(registers):
            register = registers[name]
            if register["flops"] == 0:
                continue
            table.write(f"{name}\t{register['unit']}\t{int(register['flops'])}\t{register['clock_pin_w'] * 1e3:.5f}"
                        f"\t{register['clock_tree_w'] * 1e3:.5f}\t{register['total_w'] * 1e3:.5f}\n")

    print(f"{len(classes)} instances, {len(unclassified)} layout cells without power")
    print(f"clock power scaled from the own run by {clock_scale:.4f}")
    print(f"{'group':<18}{'mW':>10}")
    for group in columns:
        print(f"{group:<18}{by_group[group] * 1e3:>10.3f}")
    print(f"{'total':<18}{grand * 1e3:>10.3f}")

    # The own run against sign-off, over the same instances
    own_total = sum(row["total_w"] for row in classes.values())
    signoff_total = sum(row["total_w"] for row in power.values())
    difference = 100.0 * (own_total - signoff_total) / signoff_total
    print(f"own run {own_total * 1e3:.3f} mW, sign-off {signoff_total * 1e3:.3f} mW over the same instances, "
          f"{difference:+.2f}%")
    if arguments.tolerance_pct is not None and abs(difference) > arguments.tolerance_pct:
        fail(f"own run differs from sign-off by {difference:+.2f}%, more than {arguments.tolerance_pct}%")

    if arguments.report:
        with open(arguments.report) as report:
            figures = json.load(report).get("figures", {})
        for group in ["clock", "sequential", "combinational", "macro"]:
            key = f"{group}_power_mw"
            if key not in figures:
                fail(f"{arguments.report}: no figure {key}")
            mine = by_group[group] if group != "sequential" else by_group["clock_pin"] + by_group["sequential_rest"]
            print(f"sign-off {key} {figures[key]:.3f}, this table {mine * 1e3:.3f}")


if __name__ == "__main__":
    main()
