"""Judges one item of a sign-off report against what a bad ECO patch must give there."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("expected", help="CHECK:ITEM:STATUS, or CHECK:ITEM:STATUS:TEXT that the item must name")
    parser.add_argument("--label", default="eco-cases")
    arguments = parser.parse_args()

    check, item, status, *named = arguments.expected.split(":", 3)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        found = [entry for entry in report["checks"][check]["items"] if entry["name"] == item]
    except (OSError, ValueError, KeyError) as error:
        print("%s: no item %s of %s in %s (%s): FAIL" % (arguments.label, item, check, arguments.report, error))
        return 1
    if len(found) != 1:
        print("%s: %d items %s of %s in %s: FAIL" % (arguments.label, len(found), item, check, arguments.report))
        return 1

    entry = found[0]
    seen = "%s %s %s, %s" % (check, item, entry["status"], entry.get("text", ""))
    if entry["status"] != status or (named and named[0] not in entry.get("text", "")):
        print("%s: %s, not %s%s: FAIL" % (arguments.label, seen, status, " at " + named[0] if named else ""))
        return 1
    print("%s: %s, as expected: PASS" % (arguments.label, seen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
