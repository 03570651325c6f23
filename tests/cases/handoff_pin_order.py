"""Writes a copy of the engine's abstract with the pin res_data[0] written after all the others."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'^  PIN res_data\[0\]\n.*?^  END res_data\[0\]\n', text, re.M | re.S)
if not pin:
    sys.exit('no pin res_data[0] in ' + source)
rest = text[:pin.start()] + text[pin.end():]
last = list(re.finditer(r'^  END \S+\n', rest, re.M))
last = [match for match in last if not match.group(0).startswith('  END mac_engine')]
if not last:
    sys.exit('no pins in ' + source)
end = last[-1].end()
open(target, 'w').write(rest[:end] + pin.group(0) + rest[end:])
