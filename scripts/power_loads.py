#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_loads.py  Register load fractions from an RTL dump
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def source_line(cell):
    source = cell["attributes"].get("src", "")
    match = re.match(r"(.*):(\d+)\.", source)
    if not match:
        fail(f"no source line on register cell: {source!r}")
    return f"{os.path.basename(match.group(1))}:{match.group(2)}"


# ==================================================================
# Registers of the RTL
# ==================================================================

def block_keys(register, entry):
    instance = register.rsplit(".", 1)[0] if "." in register else ""
    return [f"{instance} {block}" for block in entry["blocks"]]


def read_registers(path):
    with open(path) as file:
        design = json.load(file)
    modules = design["modules"]
    if len(modules) == 0:
        fail(f"{path}: no module")
    top = [name for name, module in modules.items() if module["attributes"].get("top")]
    if len(top) != 1:
        fail(f"{path}: expected one top module, found {top}")
    module = modules[top[0]]

    port_of_bit = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_of_bit[bit] = name
    driver_of_bit = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver_of_bit[bit] = (cell, pin)

    # A clock is traced back to its port through buffers, clock gates
    # and the clock muxes' functional input
    def clock_port(bit):
        for _ in range(32):
            if bit in port_of_bit:
                return port_of_bit[bit]
            if bit not in driver_of_bit:
                break
            cell, pin = driver_of_bit[bit]
            if cell["type"].startswith("sg13g2_mux2"):
                bit = cell["connections"]["A0"][0]
            elif "lgcp" in cell["type"]:
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] == "$buf":
                bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
            else:
                break
        fail(f"clock bit {bit} reaches no port")

    registers = {}
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            if not name.startswith("$driver$"):
                fail(f"register cell {name} is not named after its register")
            # Variables local to an always block are written before they
            # are read in every cycle, so they hold no state
            if "$" in name[len("$driver$"):]:
                continue
            # Elements of an unpacked array count as one register, as
            # the dump shows them
            register = re.sub(r"(\[\d+\])+$", "", name[len("$driver$"):])
            width = parameter(cell, "WIDTH")
            clock = clock_port(cell["connections"]["CLK"][0])
            edge = "rise" if parameter(cell, "CLK_POLARITY") else "fall"
        elif cell["type"] == "$mem_v2" and parameter(cell, "WR_PORTS") > 0:
            register = cell["parameters"]["MEMID"].lstrip("\\")
            width = parameter(cell, "WIDTH") * parameter(cell, "SIZE")
            clocks = {clock_port(bit) for bit in cell["connections"]["WR_CLK"]}
            if len(clocks) != 1:
                fail(f"memory {register} written on clocks {clocks}")
            clock = clocks.pop()
            edge = "rise" if cell["parameters"]["WR_CLK_POLARITY"][-1] == "1" else "fall"
        else:
            continue
        if register in registers:
            entry = registers[register]
            if (entry["clock"], entry["edge"]) != (clock, edge):
                fail(f"register {register} on two clocks")
            entry["flops"] += width
            entry["blocks"].add(source_line(cell))
        else:
            registers[register] = {"flops": width, "clock": clock, "edge": edge, "blocks": {source_line(cell)}}
    if not registers:
        fail(f"{path}: no registers")
    return registers


# ==================================================================
# Dump
# ==================================================================

def is_true(value):
    return value is not None and "x" not in value and "z" not in value and value.strip("0") != ""


def read_dump(path, scope, registers, enables, from_ns):
    codes_of_owner = defaultdict(set)
    code_of_signal = {}
    clock_codes = {}
    clocks = {entry["clock"] for entry in registers.values()}
    scope_path = scope.split(".")
    path_now = []
    timescale_ns = None

    dump = open(path)
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(dump).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"{path}: timescale {text!r}")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale_ns = int(match.group(1)) * scale
        elif words[0] == "$scope":
            path_now.append(words[2])
        elif words[0] == "$upscope":
            path_now.pop()
        elif words[0] == "$var":
            if path_now[:len(scope_path)] != scope_path:
                continue
            code, reference = words[3], words[4]
            inner = path_now[len(scope_path):]
            base = reference.split("[", 1)[0]
            full = ".".join(inner + [reference])
            code_of_signal[full] = code
            codes_of_owner[".".join(inner + [base])].add(code)
            if not inner and reference in clocks:
                clock_codes[reference] = code
        elif words[0] == "$enddefinitions":
            break
    if timescale_ns is None:
        fail(f"{path}: no timescale")

    # A member or element of a packed array is in the dump as part of its
    # whole vector, and counts with it
    merged = {}
    missing = []
    for name, entry in registers.items():
        cuts = [name] + [name[:index] for index in range(len(name) - 1, 0, -1) if name[index] in ".["]
        owner = next((cut for cut in cuts if cut in codes_of_owner), None)
        if owner is None:
            missing.append(name)
            continue
        if owner not in merged:
            merged[owner] = {"flops": 0, "clock": entry["clock"], "edge": entry["edge"], "blocks": set()}
        if (merged[owner]["clock"], merged[owner]["edge"]) != (entry["clock"], entry["edge"]):
            fail(f"register {owner} on two clocks")
        merged[owner]["flops"] += entry["flops"]
        merged[owner]["blocks"] |= entry["blocks"]
    registers = merged
    codes_of_register = {name: codes_of_owner[name] for name in registers}
    missing_clocks = [name for name in clocks if name not in clock_codes]
    if missing_clocks:
        fail(f"{path}: no clock {', '.join(missing_clocks)} in scope {scope}")

    enable_codes = {}
    for label, (clock, operator, signals) in enables.items():
        codes = []
        for signal in signals:
            name = signal.lstrip("!")
            if name not in code_of_signal:
                fail(f"{path}: no signal {name} in scope {scope}")
            codes.append((code_of_signal[name], signal.startswith("!")))
        if clock not in clock_codes:
            fail(f"{path}: no clock {clock} for {label}")
        enable_codes[label] = (clock, operator, codes)

    # A code counts for its register and for the always blocks that
    # write that register in its instance
    groups_of_code = defaultdict(list)
    for register, codes in codes_of_register.items():
        for code in codes:
            groups_of_code[code].append(register)
            groups_of_code[code].extend(block_keys(register, registers[register]))
    watched = {code for _, _, codes in enable_codes.values() for code, _ in codes}
    clock_of_code = {code: clock for clock, code in clock_codes.items()}

    value = {}
    edges = {(clock, edge): 0 for clock in clocks for edge in ("rise", "fall")}
    loads = defaultdict(int)
    enabled = defaultdict(int)
    time_ns = 0.0
    end_ns = 0.0
    changed = set()
    rising = set()
    falling = set()

    def close_step():
        if time_ns < from_ns:
            return
        for clock in rising:
            edges[(clock, "rise")] += 1
        for clock in falling:
            edges[(clock, "fall")] += 1
        for register in changed:
            loads[register] += 1
        # Enables are sampled as they stood before the edge
        for label, (clock, operator, codes) in enable_codes.items():
            if clock in rising:
                states = [is_true(value.get(code)) != inverted for code, inverted in codes]
                if (all(states) if operator == "&" else any(states)):
                    enabled[label] += 1

    pending = []
    for line in dump:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            close_step()
            for code, new in pending:
                value[code] = new
            pending = []
            changed = set()
            rising = set()
            falling = set()
            time_ns = int(line[1:]) * timescale_ns
            end_ns = time_ns
            continue
        if head in "01xzXZ":
            new, code = head.lower(), line[1:].strip()
        elif head in "bB":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"{path}: unparsed line {line.strip()!r}")
            new, code = fields[0].lower().lstrip("0") or "0", fields[1]
        elif head in "rR":
            continue
        elif line.startswith("$"):
            continue
        else:
            fail(f"{path}: unparsed line {line.strip()!r}")
        old = value.get(code)
        if code in clock_of_code and old != new:
            if new == "1" and old == "0":
                rising.add(clock_of_code[code])
            elif new == "0" and old == "1":
                falling.add(clock_of_code[code])
        if old is not None and old != new:
            for register in groups_of_code.get(code, ()):
                changed.add(register)
        if code in watched or code in clock_of_code:
            pending.append((code, new))
        else:
            value[code] = new
    close_step()
    dump.close()
    return registers, edges, loads, enabled, missing, end_ns


# ==================================================================
# Power of the netlist's registers
# ==================================================================

def read_register_power(paths):
    power = {}
    for path in paths:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            needed = ["register", "flops", "clock_pin_mw", "clock_tree_mw"]
            for name in needed:
                if name not in header:
                    fail(f"{path}: no column {name}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
                row = dict(zip(header, fields))
                try:
                    power[(path, row["register"])] = (int(row["flops"]), float(row["clock_pin_mw"]),
                                                      float(row["clock_tree_mw"]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="JSON of power_registers.tcl")
    parser.add_argument("--dump", required=True, help="VCD of the run")
    parser.add_argument("--scope", required=True, help="scope of the design in the dump, dot-separated")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--enable", action="append", default=[],
                        help="LABEL=CLOCK:SIGNAL&!SIGNAL or LABEL=CLOCK:SIGNAL|SIGNAL, counted when true at the edge")
    parser.add_argument("--top-power", help="registers.tsv of power_breakdown.py for the top")
    parser.add_argument("--block-power", help="registers.tsv of power_breakdown.py for the partition")
    parser.add_argument("--block-prefix", default="u_lane", help="instances of the partition in the top")
    parser.add_argument("--out", required=True, help="prefix of the tables written")
    arguments = parser.parse_args()

    registers = read_registers(arguments.registers)
    enables = {}
    for argument in arguments.enable:
        match = re.match(r"([^=]+)=([^:]+):(.+)$", argument)
        if not match:
            fail(f"--enable {argument}: expected LABEL=CLOCK:SIGNALS")
        signals = match.group(3)
        operator = "&" if "&" in signals else "|"
        if "&" in signals and "|" in signals:
            fail(f"--enable {argument}: one operator only")
        enables[match.group(1)] = (match.group(2), operator, re.split(r"[&|]", signals))

    registers, edges, loads, enabled, missing, end_ns = read_dump(arguments.dump, arguments.scope, registers, enables,
                                                      arguments.from_ns)
    if missing:
        fail(f"{len(missing)} registers not in the dump, first {missing[0]}")

    power = {}
    if arguments.top_power:
        power.update(read_register_power([arguments.top_power]))
    if arguments.block_power:
        power.update(read_register_power([arguments.block_power]))

    def power_of(register):
        if arguments.top_power and (arguments.top_power, register) in power:
            return power[(arguments.top_power, register)]
        match = re.match(rf"({re.escape(arguments.block_prefix)}\d+)\.(.+)$", register)
        if arguments.block_power and match and (arguments.block_power, match.group(2)) in power:
            return power[(arguments.block_power, match.group(2))]
        return None

    rows = []
    for register, entry in registers.items():
        cycles = edges[(entry["clock"], entry["edge"])]
        if cycles == 0:
            fail(f"no {entry['edge']} edge of {entry['clock']} after {arguments.from_ns} ns")
        fraction = loads[register] / cycles
        unit = register.split(".", 1)[0] if "." in register else "(level)"
        netlist = power_of(register) if power else None
        if netlist:
            flops, pin_mw, tree_mw = netlist
            saving = (1.0 - fraction) * (pin_mw + tree_mw)
        else:
            flops, pin_mw, tree_mw, saving = 0, 0.0, 0.0, 0.0
        rows.append((register, unit, entry, cycles, fraction, flops, pin_mw, tree_mw, saving, netlist is not None))

    rows.sort(key=lambda row: (-row[8], row[0]))
    with open(arguments.out + "loads.tsv", "w") as table:
        table.write("register\tunit\tblocks\tclock\tflops\tcycles\tload_fraction\tnetlist_flops"
                    "\tclock_pin_mw\tclock_tree_mw\tsaving_mw\n")
        for register, unit, entry, cycles, fraction, flops, pin_mw, tree_mw, saving, found in rows:
            clock = entry["clock"] + ("" if entry["edge"] == "rise" else " fall")
            table.write(f"{register}\t{unit}\t{' '.join(sorted(entry['blocks']))}\t{clock}\t{entry['flops']}"
                        f"\t{cycles}\t{fraction:.5f}\t{flops if found else '-'}\t{pin_mw:.5f}\t{tree_mw:.5f}"
                        f"\t{saving:.5f}\n")

    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for register, unit, entry, cycles, fraction, flops, pin_mw, tree_mw, saving, found in rows:
        units[unit][0] += entry["flops"]
        units[unit][1] += entry["flops"] * fraction
        units[unit][2] += pin_mw + tree_mw
        units[unit][3] += saving
    with open(arguments.out + "units.tsv", "w") as table:
        table.write("unit\tflops\tmean_load_fraction\tclock_mw\tsaving_mw\n")
        for unit in sorted(units, key=lambda key: -units[key][3]):
            flops, loaded, clock_mw, saving = units[unit]
            table.write(f"{unit}\t{flops}\t{loaded / flops:.5f}\t{clock_mw:.4f}\t{saving:.4f}\n")

    # The same register in every copy of a unit (u_bank*, u_lane*)
    copies = {}
    for register, unit, entry, cycles, fraction, flops, pin_mw, tree_mw, saving, found in rows:
        name = re.sub(r"^([A-Za-z_]+?)\d+\.", r"\1*.", register)
        if name not in copies:
            copies[name] = {"copies": 0, "flops": 0, "fractions": [], "pin": 0.0, "tree": 0.0, "saving": 0.0,
                            "clock": re.sub(r"\d+$", "", entry["clock"]), "blocks": " ".join(sorted(entry["blocks"]))}
        merged = copies[name]
        merged["copies"] += 1
        merged["flops"] += entry["flops"]
        merged["fractions"].append(fraction)
        merged["pin"] += pin_mw
        merged["tree"] += tree_mw
        merged["saving"] += saving
    with open(arguments.out + "copies.tsv", "w") as table:
        table.write("register\tcopies\tblocks\tclock\tflops\tload_fraction_min\tload_fraction_max"
                    "\tclock_pin_mw\tclock_tree_mw\tsaving_mw\n")
        for name in sorted(copies, key=lambda key: -copies[key]["saving"]):
            merged = copies[name]
            table.write(f"{name}\t{merged['copies']}\t{merged['blocks']}\t{merged['clock']}\t{merged['flops']}"
                        f"\t{min(merged['fractions']):.5f}\t{max(merged['fractions']):.5f}\t{merged['pin']:.4f}"
                        f"\t{merged['tree']:.4f}\t{merged['saving']:.4f}\n")

    with open(arguments.out + "enables.tsv", "w") as table:
        table.write("enable\tclock\tcycles\tfraction\n")
        for label, (clock, _, _) in enables.items():
            cycles = edges[(clock, "rise")]
            table.write(f"{label}\t{clock}\t{cycles}\t{enabled[label] / cycles:.5f}\n")

    blocks = {}
    for register, entry in registers.items():
        for key in block_keys(register, entry):
            if key not in blocks:
                blocks[key] = {"flops": 0, "clock": entry["clock"], "edge": entry["edge"], "registers": 0}
            if (blocks[key]["clock"], blocks[key]["edge"]) != (entry["clock"], entry["edge"]):
                fail(f"always block {key} on two clocks")
            blocks[key]["flops"] += entry["flops"] // len(entry["blocks"])
            blocks[key]["registers"] += 1
    with open(arguments.out + "blocks.tsv", "w") as table:
        table.write("instance\tblock\tclock\tregisters\tflops\tload_fraction\n")
        for key in sorted(blocks):
            block = blocks[key]
            instance, line = key.split(" ", 1)
            fraction = loads[key] / edges[(block["clock"], block["edge"])]
            clock = block["clock"] + ("" if block["edge"] == "rise" else " fall")
            table.write(f"{instance or '(level)'}\t{line}\t{clock}\t{block['registers']}\t{block['flops']}"
                        f"\t{fraction:.5f}\n")

    unmatched = [row[0] for row in rows if power and not row[9]]
    print(f"{len(registers)} registers, {sum(entry['flops'] for entry in registers.values())} flops, "
          f"window {arguments.from_ns:.0f} to {end_ns:.0f} ns")
    for (clock, edge), count in sorted(edges.items()):
        if count:
            print(f"{clock} {edge} edges {count}")
    if power:
        print(f"{len(unmatched)} registers without netlist flops: {' '.join(unmatched[:20])}")


if __name__ == "__main__":
    main()
