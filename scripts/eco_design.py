"""Writes the ECO's design description: the release's own, with its sources, bench and model taken
from the patched copy."""

import json
import sys


def main():
    source, copy, out = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    def patched(path):
        if path.startswith(("rtl/", "tb/", "model/", "doc/")):
            return "%s/%s" % (copy, path)
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["spec"] = patched(design["spec"])
    design["model"] = patched(design["model"])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
