"""Writes a design description for one speed grade: the design's own, with the core clock's period
and target set to the grade's."""

import json
import sys


def main():
    source, clock, period_ns, out = sys.argv[1:5]
    with open(source) as handle:
        design = json.load(handle)

    matched = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(matched) != 1:
        sys.exit("grade_design: %s has no clock %s" % (source, clock))
    matched[0]["period_ns"] = float(period_ns)
    matched[0]["target_ns"] = float(period_ns)

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
