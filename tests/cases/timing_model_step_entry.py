#!/usr/bin/env python3
# Cases for the step segments of the timing model check, in two forms.
#
# source a model (.lib): the output with the largest step in the step table
#   of the model's corner (in STEP_CASE_STEPS, the folder of true tables)
#   whose segment has a neighbour above it on the axis gets, in each table of
#   the stepping figure, an entry at the middle of that segment, at the
#   table's own linear value plus that segment's bar (2 ps and half the step)
#   plus STEP_CASE_OFFSET ps. The grid is unchanged, so only that one
#   midpoint moves: by more than its bar with an offset of +0.5, by less with
#   -0.5 (but by more than 2 ps, since the step is over 1 ps). A model of the
#   other extreme is copied unchanged.
# source a step table (.txt): the same output's step bracket is moved into
#   the next segment above, as if the block stepped there.
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]


def read(path):
    with open(path) as handle:
        return handle.read()


def numbers(text):
    return [float(value) for value in text.split(",")]


def load_axis(text):
    template = re.search(r'lu_table_template\("?delay_template"?\)\s*\{([^}]*)\}', text)
    if not template:
        sys.exit("%s has no delay_template" % source)
    first = re.search(r'index_1\("([^"]*)"\)', template.group(1))
    second = re.search(r'index_2\("([^"]*)"\)', template.group(1))
    return first.group(1), second.group(1)


def choose(table_path):
    """The output, figure, height and segment (index k) of the case."""
    loads = None
    best = None
    for line in read(table_path).splitlines():
        words = line.split()
        if words[:1] == ["LOADS"]:
            loads = [float(value) for value in words[1:]]
        if words[:1] != ["PORT"] or words[2] != "STEP":
            continue
        low, high = float(words[3]), float(words[4])
        segment = [k for k in range(len(loads) - 1) if loads[k] <= low and high <= loads[k + 1]]
        # The segment needs a neighbour above it inside the axis.
        if not segment or segment[0] + 2 >= len(loads):
            continue
        pairs = dict(zip(words[5::2], (float(value) for value in words[6::2])))
        for figure, height in pairs.items():
            if best is None or abs(height) > abs(best[2]):
                best = (words[1], figure, height, segment[0])
    if best is None or abs(best[2]) <= 1.0:
        sys.exit("%s has no step over 1 ps in a segment with a neighbour above it" % table_path)
    return loads, best


def case_model():
    offset = os.environ.get("STEP_CASE_OFFSET")
    folder = os.environ.get("STEP_CASE_STEPS")
    if offset is None or folder is None:
        sys.exit("STEP_CASE_OFFSET and STEP_CASE_STEPS must be set")
    corner = re.match(r"itp_([A-Z]+)(_min)?\.lib$", os.path.basename(source))
    if not corner:
        sys.exit("%s is not named itp_<corner>.lib or itp_<corner>_min.lib" % source)
    loads, (port, figure, height, k) = choose(os.path.join(folder, "itp_steps_%s.txt" % corner.group(1)))
    text = read(source)
    kind, extreme, edge = re.match(r"(delay|transition)_(max|min)/(rise|fall)$", figure).groups()
    if (extreme == "min") != bool(corner.group(2)):
        with open(target, "w") as handle:
            handle.write(text)
        return
    index_1, index_2 = load_axis(text)
    axis = numbers(index_2)
    if len(axis) != len(loads) or any(abs(a - b) > 1e-6 for a, b in zip(axis, loads)):
        sys.exit("%s has another load axis than its step table" % source)
    shift = 2.0 + abs(height) / 2.0 + float(offset)
    middle = (axis[k] + axis[k + 1]) / 2.0
    new_axis = ", ".join("%.5f" % value for value in axis[:k + 1] + [middle] + axis[k + 1:])
    group = "cell_%s" % edge if kind == "delay" else "%s_transition" % edge

    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
    if not pin:
        sys.exit("%s has no pin %s" % (source, port))
    depth, end = 0, pin.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
        end += 1
    body = text[pin.end():end]
    table = re.compile(r'([ \t]*)%s\(delay_template\)\s*\{\s*values\(([^)]*)\);\s*\}' % group)

    def insert(match):
        indent = match.group(1)
        rows = []
        for row in re.findall(r'"([^"]*)"', match.group(2)):
            values = numbers(row)
            value = (values[k] + values[k + 1]) / 2.0 + shift
            rows.append(", ".join("%.5f" % v for v in values[:k + 1] + [value] + values[k + 1:]))
        inner = indent + "  "
        joined = (", \\\n%s       " % inner).join('"%s"' % row for row in rows)
        return '%s%s(delay_template) {\n%sindex_1("%s");\n%sindex_2("%s");\n%svalues(%s);\n%s}' % (
            indent, group, inner, index_1, inner, new_axis, inner, joined, indent)

    body, count = table.subn(insert, body)
    if count == 0:
        sys.exit("%s: pin %s has no %s table" % (source, port, group))
    sys.stderr.write("%s: %d %s tables of %s get an entry at %.3f fF, %.2f ps off (step %.2f ps)\n" % (
        os.path.basename(source), count, group, port, middle, shift, height))
    with open(target, "w") as handle:
        handle.write(text[:pin.end()] + body + text[end:])


def case_table():
    loads, (port, figure, height, k) = choose(source)
    width = loads[k + 2] - loads[k + 1]
    low = loads[k + 1] + width / 4.0
    lines = []
    for line in read(source).splitlines():
        words = line.split()
        if words[:2] == ["PORT", port]:
            words[3:5] = ["%.6f" % low, "%.6f" % (low + 0.005)]
            line = " ".join(words)
        lines.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if source.endswith(".lib"):
    case_model()
else:
    case_table()
