"""Writes a copy of the engine's abstract with res_data[0] moved to the north edge on M5."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
height = float(re.search(r'^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;', text, re.M).group(1))
pin = re.search(r'^  PIN res_data\[0\]\n.*?^  END res_data\[0\]\n', text, re.M | re.S)
if not pin:
    sys.exit('no pin res_data[0] in ' + source)
port = '    PORT\n      LAYER M5 ;\n        RECT  300 %.3f 300.024 %.3f ;\n    END\n' % (height - 0.084, height)
moved, count = re.subn(r'    PORT\n.*?    END\n', lambda match: port, pin.group(0), count=1, flags=re.S)
if count != 1:
    sys.exit('no port shape for res_data[0] in ' + source)
open(target, 'w').write(text[:pin.start()] + moved + text[pin.end():])
