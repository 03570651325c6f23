"""Writes a copy of the synthesized top whose core reset ignores rst_n in test mode.

The cell that selects the core reset takes test_mode on one input and the inverted rst_n on
the input beside it. That inverted pin is tied low in the copy, so in test mode the core
reset follows the synchronizer alone, as the two-state model of the sign-off's gate-level
simulation evaluates it.
"""
import re
import sys


def main(source, target):
    text = open(source).read()
    cells = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
    inverted = [pins for kind, name, pins in cells
                if kind.startswith("INV") and re.search(r"\.A\(rst_n\)", pins)]
    nets = [re.search(r"\.Y\(([^()]+)\)", pins).group(1).strip() for pins in inverted]
    if len(nets) != 1:
        sys.exit(f"cut_test_mode: {len(nets)} inverters of rst_n, not 1")
    selects = [(name, pins) for kind, name, pins in cells
               if kind.startswith("AO22") and ".A1(test_mode)" in pins.replace(" ", "")
               and re.search(r"\.A2\(" + re.escape(nets[0]) + r"\)", pins)]
    if len(selects) != 1:
        sys.exit(f"cut_test_mode: {len(selects)} cells select the core reset by test_mode, not 1")
    name, pins = selects[0]
    changed = re.sub(r"\.A2\(" + re.escape(nets[0]) + r"\)", ".A2(1'b0)", pins)
    text = text.replace(pins, changed, 1)
    open(target, "w").write(text)
    print(f"cut_test_mode: {name.strip()} takes 1'b0 for the inverted rst_n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
