#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_changes.py  Cells, nets and layers that an ECO changed
# ------------------------------------------------------------------
"""Compares a routed DEF with the DEF that an ECO started from.

usage: eco_changes.py START.def ECO.def REPORT.txt
"""

import re
import sys


# ==================================================================
# DEF sections
# ==================================================================
def statements(text, section):
    match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s\s*$" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("no %s section" % section)
    body = match.group(1)
    return [item.strip() for item in re.split(r"^\s*-\s+", body, flags=re.M) if item.strip()]


def components(text):
    cells = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        cells[words[0]] = (words[1], placed.groups() if placed else None)
    return cells


def via_layers(name):
    """Cut layer of a via, with the two metals that enclose it"""
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        raise SystemExit("via %s not understood" % name)
    level = int(match.group(2))
    if match.group(1):
        return {"TopVia%d" % level, "Metal5" if level == 1 else "TopMetal1", "TopMetal%d" % level}
    upper = "Metal%d" % (level + 1) if level < 5 else "TopMetal1"
    return {"Via%d" % level, "Metal%d" % level, upper}


def nets(text, section):
    found = {}
    for item in statements(text, section):
        name = item.split()[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]))
        routed = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", item, re.S)
        segments = set()
        if routed:
            for segment in re.split(r"\s+NEW\s+", routed.group(1)):
                segments.add(" ".join(segment.split()))
        found[name] = (pins, frozenset(segments))
    return found


def segment_layers(segment):
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        if re.match(r"(?i)(top)?via\d", word):
            layers |= via_layers(word)
    return layers


# ==================================================================
# Comparison
# ==================================================================
def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start_text = open(sys.argv[1]).read()
    eco_text = open(sys.argv[2]).read()
    lines = []

    start_cells = components(start_text)
    eco_cells = components(eco_text)
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    common = set(start_cells) & set(eco_cells)
    resized = sorted(name for name in common if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != eco_cells[name][1])

    changed_layers = set()
    rerouted = []
    repinned = []
    for section in ("NETS", "SPECIALNETS"):
        start_nets = nets(start_text, section)
        eco_nets = nets(eco_text, section)
        for name in sorted(set(start_nets) | set(eco_nets)):
            before = start_nets.get(name, (frozenset(), frozenset()))
            after = eco_nets.get(name, (frozenset(), frozenset()))
            if before[0] != after[0]:
                repinned.append(name)
            if before[1] != after[1]:
                rerouted.append(name)
                for segment in before[1] ^ after[1]:
                    changed_layers |= segment_layers(segment)

    lines.append("cells_added     %d" % len(added))
    lines.append("cells_removed   %d" % len(removed))
    lines.append("cells_resized   %d" % len(resized))
    lines.append("cells_moved     %d" % len(moved))
    lines.append("nets_repinned   %d" % len(repinned))
    lines.append("nets_rerouted   %d" % len(rerouted))
    lines.append("layers_changed  %s" % " ".join(sorted(changed_layers)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("repinned", repinned), ("rerouted", rerouted)):
        for name in names:
            lines.append("%-9s %s" % (label, name))
    with open(sys.argv[3], "w") as report:
        report.write("# Written by scripts/eco_changes.py from %s and %s\n" % (sys.argv[1], sys.argv[2]))
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


if __name__ == "__main__":
    main()
