#!/usr/bin/env python3
# Every setup and hold table loses its clock transition axis and keeps the
# column of the first clock point, as if the clock pin's transition were
# never measured.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

TEMPLATE = re.compile(r'^([ \t]*)lu_table_template\(constraint_template\)\s*\{[^}]*\}', re.MULTILINE)
TABLE = re.compile(r'^([ \t]*)(rise|fall)_constraint\(constraint_template\)\s*\{([^}]*)\}', re.MULTILINE)


def numbers(body, name):
    match = re.search(name + r'\("([^"]*)"\)', body)
    if not match:
        sys.exit("%s: a constraint table has no %s" % (source, name))
    return [value.strip() for value in match.group(1).split(",")]


def rows(body):
    match = re.search(r'values\(((?:\s*\\?\s*"[^"]*"\s*,?)+)\s*\)', body)
    if not match:
        sys.exit("%s: a constraint table has no values" % source)
    return [[value.strip() for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def one_axis(match):
    indent, edge, body = match.groups()
    data = numbers(body, "index_1") if "index_1" in body else template_data
    column = [row[0] for row in rows(body)]
    if len(column) != len(data):
        sys.exit("%s: a constraint table has %d rows for %d data points" % (source, len(column), len(data)))
    inner = indent + "  "
    return '%s%s_constraint(constraint_data_template) {\n%sindex_1("%s");\n%svalues("%s");\n%s}' % (
        indent, edge, inner, ", ".join(data), inner, ", ".join(column), indent)


template = TEMPLATE.search(text)
if not template:
    sys.exit("%s has no constraint_template" % source)
indent = template.group(1)
data = numbers(template.group(0), "index_1")
template_data = data
added = '\n%slu_table_template(constraint_data_template) {\n%s  variable_1 : constrained_pin_transition;\n%s  index_1("%s");\n%s}' % (
    indent, indent, indent, ", ".join(data), indent)
text = text[:template.end()] + added + text[template.end():]
text, count = TABLE.subn(one_axis, text)
if count == 0:
    sys.exit("%s has no constraint table over two axes" % source)

with open(target, "w") as handle:
    handle.write(text)
