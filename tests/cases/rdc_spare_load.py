#!/usr/bin/env python3
"""Copy a netlist with the Q of spare_00_sdfrbpq0 read by spare_01_inv0."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"(sg13g2_sdfrbpq_1 spare_00_sdfrbpq0 \([^;]*?)\);", text)
inverter = re.search(r"(sg13g2_inv_1 spare_01_inv0 \([^;]*?\.A\()[^)]*\)", text)
if not flop or not inverter:
    sys.exit("rdc_spare_load: spare_00_sdfrbpq0 or spare_01_inv0 not found")
text = text.replace(inverter.group(0), inverter.group(1) + "spare_00_q)")
text = text.replace(flop.group(0), flop.group(1) + ",\n    .Q(spare_00_q));")
text = re.sub(r"(\n\s*wire )", r"\n wire spare_00_q;\1", text, count=1)
open(target, "w").write(text)
