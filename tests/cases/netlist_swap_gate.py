"""Writes a copy of a gate netlist in which the first two-input NAND has become an AND."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r'\bNAND2x1_ASAP7_75t_(\w+) ', r'AND2x2_ASAP7_75t_\1 ', text, count=1)
if count != 1:
    sys.exit('no NAND2x1 in ' + source)
open(target, 'w').write(text)
