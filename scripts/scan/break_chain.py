#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain a flop short, for the flush to fail on.

Usage: break_chain.py NETLIST OUT
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\()(.*?)(\);)", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()

    flops = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops[match.group(2)] = pins
    driver = {pins["Q"]: name for name, pins in flops.items() if pins.get("Q")}

    # A flop fed straight by a flop that is itself fed straight by a flop
    candidates = []
    for name, pins in sorted(flops.items()):
        middle = driver.get(pins.get("SCD"))
        if middle and driver.get(flops[middle].get("SCD")):
            candidates.append((name, middle, flops[middle]["SCD"]))
    if not candidates:
        sys.exit("break_chain: no three flops in a row on any chain of " + sys.argv[1])
    target, skipped, new_input = candidates[len(candidates) // 2]

    # Its scan input now comes from the flop two places up
    def rewire(match):
        if match.group(2) != target:
            return match.group(0)
        body = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda pin: ".SCD({} )".format(new_input), match.group(3), flags=re.S)
        return match.group(1) + body + match.group(4)

    open(sys.argv[2], "w").write(INSTANCE.sub(rewire, text))
    print("break_chain: {} now shifts from {}, past {}".format(target, new_input, skipped))


if __name__ == "__main__":
    main()
