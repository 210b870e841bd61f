#!/usr/bin/env python3
import argparse
import re
import sys


# Verilator counts DURATION and T0 from time 0 even when $dumpvars comes
# later, and only TC and T1 from the call on, so the time before it is taken
# out of both.
def main():
    parser = argparse.ArgumentParser(description="SAIF of a window that starts at $dumpvars")
    parser.add_argument("--log", required=True, help="run log with the ACTIVITY WINDOW line")
    parser.add_argument("--output", required=True)
    parser.add_argument("saif")
    options = parser.parse_args()

    with open(options.log) as handle:
        found = re.search(r"^ACTIVITY WINDOW from (\d+) ps to (\d+) ps", handle.read(), re.M)
    if not found:
        sys.exit(f"saif_window: no ACTIVITY WINDOW line in {options.log}")
    start, end = int(found.group(1)), int(found.group(2))

    with open(options.saif) as handle:
        text = handle.read()
    if not re.search(r"\(TIMESCALE 1ps\)", text):
        sys.exit(f"saif_window: {options.saif} is not in ps")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration or int(duration.group(1)) != end:
        sys.exit(f"saif_window: {options.saif} does not end at {end} ps")

    lows = [int(low) for low in re.findall(r"\(T0 (\d+)\)", text)]
    if not lows or min(lows) < start:
        sys.exit(f"saif_window: {options.saif} has a T0 under the {start} ps before the window")
    text = text.replace(duration.group(0), f"(DURATION {end - start})", 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {int(match.group(1)) - start})", text)
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"saif_window: {end - start} ps from {start} ps written to {options.output}")


if __name__ == "__main__":
    main()
