"""Writes a copy of a timing model with the clock-to-output delays of res_data[0] scaled by 1.1."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'^\s*pin\("res_data\[0\]"\) \{\n.*?\n    \}\n', text, re.M | re.S)
if not pin:
    sys.exit('no pin res_data[0] in ' + source)


def scale(match):
    values = ','.join('%.2f' % (1.1 * float(value)) for value in match.group(2).split(','))
    return match.group(1) + values + '"'


def scale_table(match):
    return re.sub(r'(")([-0-9.,]+)"', scale, match.group(0))


scaled, count = re.subn(r'cell_(rise|fall)\(\w+\) \{.*?\}', scale_table, pin.group(0), flags=re.S)
if count == 0:
    sys.exit('no delay tables for res_data[0] in ' + source)
open(target, 'w').write(text[:pin.start()] + scaled + text[pin.end():])
