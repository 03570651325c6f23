"""Writes a copy of the engine's abstract with the pin shapes of res_data[0] and res_data[1] swapped."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def port(name):
    pin = re.search(r'^  PIN %s\n.*?^  END %s\n' % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not pin:
        sys.exit('no pin %s in %s' % (name, source))
    shape = re.search(r'    PORT\n.*?    END\n', pin.group(0), re.S)
    if not shape:
        sys.exit('no port shape for %s in %s' % (name, source))
    return pin.start() + shape.start(), pin.start() + shape.end()


first, second = sorted([port('res_data[0]'), port('res_data[1]')])
swapped = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
           + text[first[0]:first[1]] + text[second[1]:])
open(target, 'w').write(swapped)
