#!/usr/bin/env python3
"""Share of flip-flops whose clock comes from a clock gate, in a flat netlist.

Usage: gated_flops.py NETLIST [MIN_PERCENT]
A flop counts as gated when its clock net is driven by a clock gate's output,
directly or through clock buffers and inverters. Spare flops (spare_*) hold
their clock low and are listed beside the count, not in it. Exits 1 below
MIN_PERCENT (default 90) and 2 when the netlist holds no functional flop or
cannot be read.
"""

import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: gated_flops.py NETLIST [MIN_PERCENT]")
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 90.0
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print("FAIL gated_flops: {}".format(error))
        sys.exit(2)

    driver = {}
    flops = []
    spares = []
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if FLOP.match(master) and name.lstrip("\\").startswith("spare_"):
            spares.append(name)
        elif FLOP.match(master):
            flops.append((name, pins.get("CLK", "")))
        elif GATE.match(master):
            driver[pins.get("GCLK", "")] = ("gate", None)
        elif BUFFER.match(master):
            output = pins.get("X", pins.get("Y", ""))
            driver[output] = ("buffer", pins.get("A", ""))

    if not flops:
        print("FAIL gated_flops: no flip-flop found in {}".format(sys.argv[1]))
        sys.exit(2)

    def gated(net):
        for _ in range(64):
            kind, source = driver.get(net, (None, None))
            if kind == "gate":
                return True
            if kind != "buffer":
                return False
            net = source
        return False

    free = [name for name, clock in flops if not gated(clock)]
    share = 100.0 * (len(flops) - len(free)) / len(flops)
    verdict = "PASS" if share >= limit else "FAIL"
    print("{} gated_flops: {:.1f}% of {} flops behind a clock gate (limit {:.0f}%), {} free".format(
        verdict, share, len(flops), limit, len(free)))
    for name in free[:40]:
        print("  free: " + name)
    print("  spare flops, not counted: {} {}".format(len(spares), " ".join(name.lstrip("\\") for name in spares)))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
