# ------------------------------------------------------------------
# order_def_wires.py  Net paths written from the net outwards
# ------------------------------------------------------------------
# usage: order_def_wires.py IN.def OUT.def
#
# A DEF reader joins each wire path to the net at the point where the
# path starts. The router writes some paths from a free end towards a
# junction, so a reader can leave part of a net unjoined although its
# shapes touch. Each net's paths are written again so that every path
# after the first starts on a point of a path written before it; a
# straight two-point path that only ends on one is written reversed.
# Shapes are unchanged.

import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
TWO_POINTS = re.compile(r"^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$")


def path_points(text):
    """Points of one path, with '*' filled in from the point before."""
    head = text.split("RECT")[0]
    points = []
    x = y = None
    for px, py in POINT.findall(head):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    return points


def reversed_path(text):
    """A straight two-point path written from its other end, or None."""
    match = TWO_POINTS.match(text.strip())
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    if x1 == x2:
        return "%s ( %s %s ) ( * %s )" % (layer, x2, y2, y1)
    return "%s ( %s %s ) ( %s * )" % (layer, x2, y2, x1)


def order_paths(paths):
    """Paths in an order that joins each one where it starts."""
    done = [paths[0]]
    drawn = set(path_points(paths[0]))
    waiting = list(paths[1:])
    changed = False
    while waiting:
        chosen = None
        for index, text in enumerate(waiting):
            points = path_points(text)
            if points and points[0] in drawn:
                chosen = (index, text)
                break
        if chosen is None:
            for index, text in enumerate(waiting):
                points = path_points(text)
                turned = reversed_path(text)
                if turned and len(points) == 2 and points[1] in drawn:
                    chosen = (index, turned)
                    break
        if chosen is None:
            chosen = (0, waiting[0])
        index, text = chosen
        if index != 0 or text != waiting[0]:
            changed = True
        done.append(text)
        drawn.update(path_points(text))
        del waiting[index]
    return done, changed


def order_net(statement):
    """One net's statement with its routed paths ordered."""
    marker = "+ ROUTED "
    start = statement.find(marker)
    if start < 0:
        return statement, False
    lines = statement[start + len(marker):].split("\n")
    paths = []
    indents = []
    tail = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if number == 0:
            paths.append(stripped)
            continue
        if stripped.startswith("NEW "):
            paths.append(stripped[4:])
            indents.append(line[:len(line) - len(line.lstrip())])
        elif stripped:
            tail = lines[number:]
            break
    if tail or len(paths) < 2:
        return statement, False
    ordered, changed = order_paths(paths)
    if not changed:
        return statement, False
    indent = indents[0] if indents else "      "
    text = statement[:start + len(marker)] + ordered[0]
    for path in ordered[1:]:
        text += "\n" + indent + "NEW " + path
    return text + " ", True


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    header_end = text.index("\n", begin + 1)
    body = text[header_end:end]

    statements = body.split(";")
    changed = 0
    for number, statement in enumerate(statements):
        statements[number], was_changed = order_net(statement)
        changed += was_changed

    with open(target, "w") as out:
        out.write(text[:header_end] + ";".join(statements) + text[end:])
    print("DEF WIRES ORDERED  %d nets written again" % changed)


if __name__ == "__main__":
    main()
