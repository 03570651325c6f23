import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OPERAND_FLOP = re.compile(r"^\\g_row\[2\]\.g_column\[5\]\.pe\.[ab]\[\d\]\$")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--defect", required=True, choices=["root-gate-test-high", "operand-gates-open"])
args = parser.parse_args()
text = open(args.source).read()

if args.defect == "root-gate-test-high":
    text, count = re.subn(r"(\\root_gate\.integrated_gate +\([^;]*?\.SE\()[^()]*\)", r"\g<1>1'b1)", text)
    if count != 1:
        sys.exit("no root clock gate in " + args.source)
    print("the root clock gate's test enable is tied high")
else:
    # Synthesis gave the operand registers of PE (2, 5) clock gates of their own. Each gate that
    # clocks one of them takes a constant enable, so the registers load at every tile edge.
    gates = {}
    clocks = set()
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if match.group(1).startswith("ICG"):
            gates[pins.get("GCLK")] = match
        if OPERAND_FLOP.match(match.group(2)):
            clocks.add(pins.get("CLK"))
    if len(clocks) == 0 or not clocks <= gates.keys():
        sys.exit("the operand registers of PE (2, 5) are not all clocked by a clock gate in " + args.source)
    for match in sorted((gates[clock] for clock in clocks), key=lambda match: match.start(), reverse=True):
        edited, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", match.group(0))
        if count != 1:
            sys.exit("no enable on clock gate " + match.group(2))
        text = text[:match.start()] + edited + text[match.end():]
        print(f"clock gate {match.group(2)[1:]} is always enabled")

open(args.target, "w").write(text)
