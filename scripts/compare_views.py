# ------------------------------------------------------------------
# compare_views.py  Hand-off views of two releases, side by side
# ------------------------------------------------------------------

import argparse
import bisect
import difflib
import os
import re
import sys

LEVELS = ["vigor", "vigor_lane"]
SHOWN_FINDINGS = 12

arguments = argparse.ArgumentParser(description="Compare the views folder of one release with another's.")
arguments.add_argument("reference")
arguments.add_argument("candidate")
arguments.add_argument("--moves", help="file for the largest move of every pin of every timing view")
arguments.add_argument("--time-tolerance", type=float, required=True)
arguments.add_argument("--cap-tolerance", type=float, required=True)
arguments.add_argument("--modes", default="func shift")
arguments.add_argument("--corners", default="slow typ fast")
options = arguments.parse_args()

findings_total = 0


class View:
    def __init__(self, name):
        self.name = name
        self.compared = ""
        self.findings = []
        self.notes = []
        self.largest = ""
        self.ports = {}
        self.over = []

    def fail(self, message):
        self.findings.append(message)


# ================================================================
# LEF
# ================================================================
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    section = None
    layer = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section = words[1]
                pins[section] = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
            elif key == "OBS":
                section = "OBS"
            elif key == "END" and section == "OBS" and len(words) == 1:
                section = None
            elif key == "END" and section in pins and len(words) > 1 and words[1] == section:
                section = None
            elif key == "DIRECTION" and section in pins:
                pins[section]["direction"] = words[1]
            elif key == "USE" and section in pins:
                pins[section]["use"] = words[1]
            elif key.startswith("ANTENNA") and section in pins:
                pins[section]["antenna"].append(" ".join(words))
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                coordinates = tuple(round(float(word), 4) for word in words[1:] if word != ";")
                if section == "OBS":
                    obstructions.setdefault(layer, []).append(coordinates)
                elif section in pins:
                    pins[section]["shapes"].append((layer, coordinates))
    if size is None:
        raise ValueError("no SIZE in " + path)
    return size, pins, obstructions


def edge_order(size, pins):
    width, height = size
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        xs = [value for _, shape in pin["shapes"] for value in shape[0::2]]
        ys = [value for _, shape in pin["shapes"] for value in shape[1::2]]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if min(ys) <= 0.001:
            edges.setdefault("south", []).append((centre[0], name))
        elif max(ys) >= height - 0.001:
            edges.setdefault("north", []).append((centre[0], name))
        elif min(xs) <= 0.001:
            edges.setdefault("west", []).append((centre[1], name))
        elif max(xs) >= width - 0.001:
            edges.setdefault("east", []).append((centre[1], name))
        else:
            edges.setdefault("inside", []).append((centre[0], name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare_lef(view, reference_path, candidate_path):
    reference_size, reference_pins, reference_obstructions = read_lef(reference_path)
    candidate_size, candidate_pins, candidate_obstructions = read_lef(candidate_path)
    view.compared = "outline, %d pins, %d obstruction layers" % (len(reference_pins), len(reference_obstructions))

    if reference_size != candidate_size:
        view.fail("outline %.3f x %.3f, against %.3f x %.3f" % (candidate_size + reference_size))
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        view.fail("pin %s is missing" % name)
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        view.fail("pin %s is new" % name)
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        reference, candidate = reference_pins[name], candidate_pins[name]
        for key in ("direction", "use"):
            if reference[key] != candidate[key]:
                view.fail("pin %s has %s %s, against %s" % (name, key, candidate[key], reference[key]))
        if sorted(reference["shapes"]) != sorted(candidate["shapes"]):
            view.fail("pin %s has other shapes: %s, against %s"
                      % (name, sorted(candidate["shapes"])[:2], sorted(reference["shapes"])[:2]))

    reference_edges = edge_order(reference_size, reference_pins)
    candidate_edges = edge_order(candidate_size, candidate_pins)
    for edge in sorted(set(reference_edges) | set(candidate_edges)):
        reference = reference_edges.get(edge, [])
        candidate = candidate_edges.get(edge, [])
        if reference == candidate:
            continue
        position = next((index for index, (left, right) in enumerate(zip(reference, candidate)) if left != right),
                        min(len(reference), len(candidate)))
        view.fail("%s edge order differs from position %d (%s, against %s)"
                  % (edge, position, " ".join(candidate[position:position + 3]),
                     " ".join(reference[position:position + 3])))

    for layer in sorted(set(reference_obstructions) | set(candidate_obstructions)):
        if sorted(reference_obstructions.get(layer, [])) != sorted(candidate_obstructions.get(layer, [])):
            view.fail("obstructions on %s differ (%d shapes, against %d)"
                      % (layer, len(candidate_obstructions.get(layer, [])), len(reference_obstructions.get(layer, []))))
    view.largest = "identical" if not view.findings else "differs"

    # Antenna figures follow the routing inside, which the release may
    # change, so they are reported and not judged.
    changed = [name for name in sorted(set(reference_pins) & set(candidate_pins))
               if reference_pins[name]["antenna"] != candidate_pins[name]["antenna"]]
    if changed:
        view.notes.append("antenna figures differ on %d pins (%s)" % (len(changed), " ".join(changed[:6])))
        view.largest += "; antenna figures differ on %d pins" % len(changed)


# ================================================================
# Liberty
# ================================================================
TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as liberty_file:
        text = liberty_file.read()
    tokens = [token for token in TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("%s: unbalanced } at token %d" % (path, position))
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            values = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(token, []).append(values)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError("%s: unexpected %r after %r" % (path, following, token))
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value != ""]


def read_table(group, templates):
    template = templates.get(group.arguments[0]) if group.arguments else None
    variables = []
    axes = []
    for index in (1, 2, 3):
        variable = template.attributes.get("variable_%d" % index) if template else None
        if variable is None:
            break
        if "index_%d" % index in group.complex:
            axis = numbers(group.complex["index_%d" % index][0][0])
        else:
            axis = numbers(template.complex["index_%d" % index][0][0])
        variables.append(variable)
        axes.append(axis)
    rows = [numbers(row) for row in group.complex["values"][0]]
    if len(axes) == 2 and (len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows)):
        raise ValueError("table %s of %s rows for axes of %d by %d"
                         % (group.kind, len(rows), len(axes[0]), len(axes[1])))
    if len(axes) == 1 and (len(rows) != 1 or len(rows[0]) != len(axes[0])):
        raise ValueError("table %s does not match its axis of %d" % (group.kind, len(axes[0])))
    if len(axes) > 2:
        raise ValueError("table %s has %d axes" % (group.kind, len(axes)))
    return Table(tuple(variables), axes, rows)


def read_liberty(path):
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("%s: %d libraries" % (path, len(libraries)))
    library = libraries[0]
    templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError("%s: %d cells" % (path, len(cells)))

    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.arguments[0]] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])

    result = {}
    for name, pin in pins.items():
        arcs = {}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            # Early times stand in the groups with an sdf_cond.
            key = (timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", "-"),
                   timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late",
                   timing.attributes.get("when", ""))
            ordinal = 0
            while key + (ordinal,) in arcs:
                ordinal += 1
            arcs[key + (ordinal,)] = {table.kind: read_table(table, templates)
                                      for table in timing.groups if "values" in table.complex}
        capacitance = pin.attributes.get("capacitance")
        result[name] = {"direction": pin.attributes.get("direction"),
                        "capacitance": float(capacitance) if capacitance is not None else None,
                        "arcs": arcs}
    return cells[0].arguments[0], result


def segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def evaluate(table, point):
    if not table.axes:
        return table.values[0][0]
    if len(table.axes) == 1:
        row = table.values[0]
        index, fraction = segment(table.axes[0], point[0])
        return row[index] if len(row) == 1 else row[index] + fraction * (row[index + 1] - row[index])
    rows, columns = table.values, table.axes
    index, fraction = segment(columns[0], point[0])
    column, share = segment(columns[1], point[1])
    next_index = min(index + 1, len(rows) - 1)
    next_column = min(column + 1, len(rows[0]) - 1)
    low = rows[index][column] + share * (rows[index][next_column] - rows[index][column])
    high = rows[next_index][column] + share * (rows[next_index][next_column] - rows[next_index][column])
    return low + fraction * (high - low)


def table_difference(reference, candidate):
    # Breakpoints may move by a few femtoseconds between releases, so
    # the candidate is read at the reference's own breakpoints.
    if not reference.axes:
        return abs(evaluate(candidate, []) - reference.values[0][0])
    if reference.axes == candidate.axes:
        return max(abs(left - right) for reference_row, candidate_row in zip(reference.values, candidate.values)
                   for left, right in zip(reference_row, candidate_row))
    largest = 0.0
    if len(reference.axes) == 1:
        for index, value in enumerate(reference.axes[0]):
            largest = max(largest, abs(evaluate(candidate, [value]) - reference.values[0][index]))
        return largest
    for row, first in enumerate(reference.axes[0]):
        for column, second in enumerate(reference.axes[1]):
            largest = max(largest, abs(evaluate(candidate, [first, second]) - reference.values[row][column]))
    return largest


def describe(pin, key, table):
    timing_type, related, sense, kind, when = key[:5]
    text = "%s %s from %s (%s" % (pin, timing_type, related, table)
    if kind == "early":
        text += ", early"
    return text + ")"


def clock_periods(sdc_path):
    periods = {}
    with open(sdc_path) as sdc_file:
        for line in sdc_file:
            match = re.match(r"create_clock\s.*-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    if not periods:
        raise ValueError("no clock in " + sdc_path)
    return periods


def compare_liberty(view, reference_path, candidate_path, candidate_sdc):
    periods = clock_periods(candidate_sdc)
    reference_cell, reference_pins = read_liberty(reference_path)
    candidate_cell, candidate_pins = read_liberty(candidate_path)
    if reference_cell != candidate_cell:
        view.fail("cell %s, against %s" % (candidate_cell, reference_cell))

    arcs = 0
    values = 0
    largest_time = (0.0, "")
    largest_cap = (0.0, "")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        view.fail("pin %s is missing" % name)
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        view.fail("pin %s is new" % name)
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        reference, candidate = reference_pins[name], candidate_pins[name]
        if reference["direction"] != candidate["direction"]:
            view.fail("pin %s is %s, against %s" % (name, candidate["direction"], reference["direction"]))
        if (reference["capacitance"] is None) != (candidate["capacitance"] is None):
            view.fail("pin %s: capacitance given in one view only" % name)
        elif reference["capacitance"] is not None:
            difference = abs(candidate["capacitance"] - reference["capacitance"])
            if difference > largest_cap[0]:
                largest_cap = (difference, name)
            if difference > options.cap_tolerance:
                view.fail("pin %s capacitance differs by %.4f pF, over the tolerance of %.3f pF"
                          % (name, difference, options.cap_tolerance))
        for key in sorted(set(reference["arcs"]) - set(candidate["arcs"])):
            view.fail("arc %s is missing" % describe(name, key, "all tables"))
        for key in sorted(set(candidate["arcs"]) - set(reference["arcs"])):
            view.fail("arc %s is new" % describe(name, key, "all tables"))
        for key in sorted(set(reference["arcs"]) & set(candidate["arcs"])):
            arcs += 1
            reference_tables, candidate_tables = reference["arcs"][key], candidate["arcs"][key]
            if set(reference_tables) != set(candidate_tables):
                view.fail("arc %s has tables %s, against %s" % (describe(name, key, "tables"),
                          " ".join(sorted(candidate_tables)), " ".join(sorted(reference_tables))))
                continue
            for table in sorted(reference_tables):
                if reference_tables[table].variables != candidate_tables[table].variables:
                    view.fail("arc %s is indexed by %s, against %s" % (describe(name, key, table),
                              candidate_tables[table].variables, reference_tables[table].variables))
                    continue
                values += sum(len(row) for row in reference_tables[table].values)
                # The minimum period is the worst path between the block's
                # own registers, which the ECO may change. It is held to
                # the clock's period and reported.
                if key[0] == "minimum_period":
                    period = max(max(row) for row in candidate_tables[table].values)
                    before = max(max(row) for row in reference_tables[table].values)
                    if name not in periods:
                        view.fail("%s: no clock on %s in the SDC" % (describe(name, key, table), name))
                    elif period > periods[name]:
                        view.fail("%s is %.4f ns, over the clock's period of %.4f ns"
                                  % (describe(name, key, table), period, periods[name]))
                    if table == "rise_constraint" and abs(period - before) > 0.00005:
                        view.notes.append("minimum period on %s %.4f ns, against %.4f ns (clock %.4f ns)"
                                          % (name, period, before, periods.get(name, 0.0)))
                    continue
                difference = table_difference(reference_tables[table], candidate_tables[table])
                if difference > largest_time[0]:
                    largest_time = (difference, describe(name, key, table))
                if difference >= view.ports.get(name, (0.0, ""))[0]:
                    view.ports[name] = (difference, describe(name, key, table))
                if difference > options.time_tolerance:
                    view.fail("%s differs by %.4f ns, over the tolerance of %.3f ns"
                              % (describe(name, key, table), difference, options.time_tolerance))

    for name in sorted(set(reference_pins) & set(candidate_pins)):
        view.ports.setdefault(name, (0.0, "no timed arc"))
    view.over = sorted((name for name, (difference, _) in view.ports.items() if difference > options.time_tolerance),
                       key=lambda name: -view.ports[name][0])
    view.compared = "%d pins, %d arcs, %d values" % (len(reference_pins), arcs, values)
    view.largest = ("%.4f ns at %s" % largest_time if largest_time[0] > 0 else "0 ns") + "; " \
        + ("%.4f pF at %s" % largest_cap if largest_cap[0] > 0 else "0 pF")


# ================================================================
# SDC
# ================================================================
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def sdc_body(path):
    with open(path) as sdc_file:
        lines = sdc_file.read().split("\n")
    # The header is the banner and the note on how the file was written.
    start = 0
    while start < len(lines) and (lines[start].strip() == "" or lines[start].startswith("#")):
        start += 1
    return start, lines[start:]


def compare_sdc(view, reference_path, candidate_path):
    reference_start, reference = sdc_body(reference_path)
    candidate_start, candidate = sdc_body(candidate_path)
    largest = (0.0, "")
    matcher = difflib.SequenceMatcher(None, reference, candidate, autojunk=False)
    for operation, first, last, other_first, other_last in matcher.get_opcodes():
        if operation == "equal":
            continue
        if operation == "replace" and last - first == other_last - other_first:
            for offset in range(last - first):
                left, right = reference[first + offset], candidate[other_first + offset]
                line = other_first + offset + candidate_start + 1
                # Comments may carry measured figures, such as the mean
                # clock arrivals, which are held to the time tolerance.
                if (left.startswith("#") and right.startswith("#")
                        and NUMBER.sub("N", left) == NUMBER.sub("N", right)):
                    for value, other in zip(NUMBER.findall(left), NUMBER.findall(right)):
                        difference = abs(float(value) - float(other))
                        if difference > largest[0]:
                            largest = (difference, "line %d" % line)
                        if difference > options.time_tolerance:
                            view.fail("line %d: %s differs from %s by %.4f, over the tolerance"
                                      % (line, other, value, difference))
                    continue
                view.fail("line %d differs: %r, against %r" % (line, right.strip(), left.strip()))
            continue
        for index in range(first, last):
            view.fail("line %d of the reference is missing: %r" % (index + reference_start + 1, reference[index].strip()))
        for index in range(other_first, other_last):
            view.fail("line %d is new: %r" % (index + candidate_start + 1, candidate[index].strip()))
    view.compared = "%d lines after the header" % len(reference)
    view.largest = "commands identical" if not view.findings else "commands differ"
    if largest[0] > 0:
        view.largest += "; %.4f ns in a comment at %s" % largest


# ================================================================
# All views
# ================================================================
views = []
for level in LEVELS:
    names = [(level + ".lef", compare_lef)]
    names += [("%s_%s_%s.lib" % (level, mode, corner),
               lambda view, first, second, sdc=os.path.join(options.candidate, level, "%s.%s.sdc" % (level, mode)):
               compare_liberty(view, first, second, sdc))
              for mode in options.modes.split() for corner in options.corners.split()]
    names += [("%s.%s.sdc" % (level, mode), compare_sdc) for mode in options.modes.split()]
    for name, compare in names:
        view = View(name)
        views.append(view)
        paths = [os.path.join(folder, level, name) for folder in (options.reference, options.candidate)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            view.fail("not read: %s missing" % " ".join(missing))
            view.largest = "not compared"
            continue
        try:
            compare(view, *paths)
        except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            view.fail("not read: %s" % error)
            view.largest = "not compared"

print("Reference %s, candidate %s" % (options.reference, options.candidate))
for view in views:
    for message in view.findings[:SHOWN_FINDINGS]:
        print("FAIL  %s: %s" % (view.name, message))
    if len(view.findings) > SHOWN_FINDINGS:
        print("FAIL  %s: %d more findings" % (view.name, len(view.findings) - SHOWN_FINDINGS))
    for message in view.notes:
        print("note  %s: %s" % (view.name, message))
    if view.over:
        print("over  %s: %d ports, %s" % (view.name, len(view.over),
              ", ".join("%s %.1f ps" % (name, 1000 * view.ports[name][0]) for name in view.over)))
    findings_total += len(view.findings)

print()
print("%-26s %-40s %8s %6s  %s" % ("View", "Compared", "Findings", "Over", "Largest difference"))
for view in views:
    print("%-26s %-40s %8d %6s  %s" % (view.name, view.compared, len(view.findings),
                                       len(view.over) if view.ports else "-", view.largest))
print()
print("Tolerance: %.3f ns on every arc, constraint and comment figure, %.3f pF on pin capacitance;"
      % (options.time_tolerance, options.cap_tolerance))
print("the minimum period within the clock's period; pins, directions, arcs, abstract and SDC commands")
print("identical.")
if options.moves:
    with open(options.moves, "w") as moves_file:
        moves_file.write("# view\tpin\tlargest move (ns)\tarc\n")
        for view in views:
            for name in sorted(view.ports, key=lambda name: -view.ports[name][0]):
                difference, arc = view.ports[name]
                moves_file.write("%s\t%s\t%.5f\t%s\n" % (view.name, name, difference, arc))

if findings_total:
    print("VIEWS COMPARE FAIL  %d findings" % findings_total)
    sys.exit(1)
print("VIEWS COMPARE PASS")
