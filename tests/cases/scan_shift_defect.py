"""Writes a copy of the tile's netlist with one scan defect: a stage skipped, or the root clock gate's test enable tied low."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (SDF[HL]x\d+_ASAP7_75t_\w+) (\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--defect", required=True, choices=["skip-stage", "gate-test-low"])
args = parser.parse_args()
text = open(args.source).read()

if args.defect == "skip-stage":
    # The first flop, by name, whose scan input comes straight from another flop's output takes
    # that flop's scan input instead, so the flop between drops off its chain.
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops[match.group(2)] = (pins.get("SI"), pins.get("QN"), match)
    by_output = {qn: name for name, (_, qn, _) in flops.items() if qn}
    candidates = sorted(name for name, (si, _, _) in flops.items() if si in by_output)
    if not candidates:
        sys.exit("no flop is fed straight by another in " + args.source)
    name = candidates[0]
    scan_in, _, match = flops[name]
    skipped = by_output[scan_in]
    block = match.group(0)
    edited = block.replace(f".SI({scan_in})", f".SI({flops[skipped][0]})")
    text = text[:match.start()] + edited + text[match.end():]
    print(f"{name[1:]} takes the scan input of {skipped[1:]}, which drops off its chain")
else:
    text, count = re.subn(r"(\\root_gate\.integrated_gate +\([^;]*?\.SE\()[^()]*\)", r"\g<1>1'b0)", text)
    if count != 1:
        sys.exit("no root clock gate in " + args.source)
    print("the root clock gate's test enable is tied low")

open(args.target, "w").write(text)
