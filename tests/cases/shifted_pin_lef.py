#!/usr/bin/env python3
import re
import sys

# a copy of a LEF view with the first rectangle of az_valid one 0.48 um track further east
with open(sys.argv[1]) as handle:
    text = handle.read()
pin = re.search(r"^  PIN az_valid\n.*?^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S | re.M)
if pin is None:
    sys.exit("no rectangle for az_valid")
x_low, y_low, x_high, y_high = (float(value) for value in pin.groups())
moved = f"RECT  {x_low + 0.48:g} {y_low:g} {x_high + 0.48:g} {y_high:g} ;"
start, end = pin.span()
line_start = text.rfind("RECT", start, end)
text = text[:line_start] + moved + text[end:]
with open(sys.argv[2], "w") as handle:
    handle.write(text)
