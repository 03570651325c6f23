#!/usr/bin/env python3

import argparse
import re
import sys

CONTROL_OUTPUTS = ["opa_ready", "opb_ready", "op_replay", "res_valid", "res_first", "res_last", "fault",
                   "apb_pready", "apb_pslverr"]

PATTERNS = {
    "released": re.compile(r"^X_AFTER_RESET released at [0-9.]+ ns$"),
    "unknown": re.compile(r"^X_AFTER_RESET unknown (\w+) at [0-9.]+ ns$"),
    "read": re.compile(r"^X_AFTER_RESET read [0-9a-f]{3} data [0-9a-fxz]{8} error [01xz] at [0-9.]+ ns$"),
    "timeout": re.compile(r"^X_AFTER_RESET timeout waiting for tile \d+ at [0-9.]+ ns$"),
    "tiles": re.compile(r"^X_AFTER_RESET tiles (\d+) beats a (\d+) b (\d+)$"),
    "signal": re.compile(r"^X_AFTER_RESET signal (\w+) samples (\d+) unknown (\d+) low (\d+) high (\d+)$"),
    "done": re.compile(r"^X_AFTER_RESET DONE$"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    parser.add_argument("--tiles", type=int, default=2, help="tiles the testbench must deliver")
    args = parser.parse_args()

    faults = []
    signals = {}
    tiles = None
    done = False
    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        lines = []
        faults.append(f"cannot read {args.log}: {error.strerror}")

    # LOG
    for line in lines:
        if not line.startswith("X_AFTER_RESET"):
            continue
        kind = next((name for name, pattern in PATTERNS.items() if pattern.match(line)), None)
        if kind is None:
            faults.append(f"unparsed line: {line}")
        elif kind == "signal":
            name, samples, unknown, low, high = PATTERNS["signal"].match(line).groups()
            signals[name] = tuple(int(value) for value in (samples, unknown, low, high))
        elif kind == "tiles":
            tiles = int(PATTERNS["tiles"].match(line).group(1))
        elif kind == "timeout":
            faults.append("the testbench timed out: " + line.split(" ", 1)[1])
        elif kind == "done":
            done = True

    if args.status != 0:
        faults.append(f"the simulation exited with status {args.status}" + (" (time-out)" if args.status == 124 else ""))
    if lines and not done:
        faults.append("the testbench did not reach its end")
    if done and tiles != args.tiles:
        faults.append(f"{tiles} tiles delivered, not {args.tiles}")
    missing = [name for name in CONTROL_OUTPUTS if name not in signals]
    if done and missing:
        faults.append("no samples of " + ", ".join(missing))

    # SIGNALS
    # A control output that never took both values after the reset was not exercised, and its
    # absence of unknowns says little.
    unknown_total = 0
    for name in CONTROL_OUTPUTS:
        if name not in signals:
            continue
        samples, unknown, low, high = signals[name]
        unknown_total += unknown
        print(f"x-after-reset: {name:12s} {unknown:6d} unknown of {samples} samples, {low} low, {high} high")
        if samples == 0 or low == 0 or high == 0:
            faults.append(f"{name} was not seen both low and high")

    for fault in faults:
        print(f"x-after-reset: FAULT: {fault}")
    if not signals:
        print("x-after-reset: not measured, limit 0 unknown samples: FAIL")
        return 1
    worst = ", ".join(f"{name} {signals[name][1]}" for name in CONTROL_OUTPUTS if signals.get(name, (0, 0))[1])
    detail = f" ({worst})" if worst else ""
    verdict = "PASS" if unknown_total == 0 and not faults else "FAIL"
    print(f"x-after-reset: {unknown_total} unknown samples of {len(CONTROL_OUTPUTS)} control outputs after both "
          f"resets{detail}, limit 0: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
