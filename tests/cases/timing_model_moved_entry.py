#!/usr/bin/env python3
# The first clock-to-output delay table swaps the first and last entries of
# its first row, so the delay at the smallest load stands at the largest.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

table = re.search(r'cell_(rise|fall)\(delay_template\)\s*\{[^}]*?values\(\s*\\?\s*"([^"]*)"', text)
if not table:
    sys.exit("%s has no delay table" % source)
row = [value.strip() for value in table.group(2).split(",")]
if len(row) < 2 or abs(float(row[0]) - float(row[-1])) <= 1.0:
    sys.exit("%s: the first row of the first delay table has no entries more than 1 ps apart" % source)
row[0], row[-1] = row[-1], row[0]
text = text[:table.start(2)] + ", ".join(row) + text[table.end(2):]

with open(target, "w") as handle:
    handle.write(text)
