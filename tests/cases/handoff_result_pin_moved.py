"""Writes a copy of the engine's abstract with res_data[0] moved two M4 tracks north along the east edge."""
import re
import sys

TRACKS = 2
PITCH = 0.048

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'^  PIN res_data\[0\]\n.*?^  END res_data\[0\]\n', text, re.M | re.S)
if not pin:
    sys.exit('no pin res_data[0] in ' + source)


def moved_rect(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    shift = TRACKS * PITCH
    return '%s%.3f %.3f %.3f %.3f ;' % (match.group(1), x0, y0 + shift, x1, y1 + shift)


moved, count = re.subn(r'(RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;', moved_rect, pin.group(0))
if count != 1:
    sys.exit('res_data[0] has %d shapes in %s, not one' % (count, source))

# The new place must be free, so that only the comparison with the reference can find the move.
new_rect = [float(value) for value in re.search(r'RECT\s+(.*) ;', moved).group(1).split()]
for other in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.M | re.S):
    if other.group(1) == 'res_data[0]':
        continue
    for rect in re.finditer(r'RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;', other.group(0)):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        if x0 < new_rect[2] and x1 > new_rect[0] and y0 < new_rect[3] and y1 > new_rect[1]:
            sys.exit('the moved res_data[0] overlaps ' + other.group(1))
open(target, 'w').write(text[:pin.start()] + moved + text[pin.end():])
