#!/usr/bin/env python3
"""Copy a netlist with the first XOR gate on a lane-0 net turned into an XNOR."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# An instance runs from its cell name to the closing ");"
pattern = re.compile(r'^(\s*)sg13g2_xor2_1(\s+\S+\s*\((?:[^;])*?\\g_lane\[0\]\.u_lane\.[^;]*?\);)', re.M)
match = pattern.search(text)
if not match:
    sys.exit("invert_gate: no XOR gate on a lane-0 net in " + source)

# The XOR's output pin is X and the XNOR's is Y
instance_text = match.group(1) + 'sg13g2_xnor2_1' + match.group(2).replace('.X(', '.Y(')
broken = text[:match.start()] + instance_text + text[match.end():]
open(target, 'w').write(broken)
instance = match.group(2).split('(')[0].strip()
print(f"invert_gate: {instance} is now an XNOR")
