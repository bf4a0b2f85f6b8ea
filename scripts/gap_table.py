#!/usr/bin/env python3
"""Endpoints under a slack limit, by unit and by cause, from flow/gap_report.tcl's lists."""

import argparse
import re
import sys
from collections import defaultdict

# Causes, first match wins: (name, start pattern, end pattern)
CAUSES = [
    ("buffer SRAM read to capture", r"^u_buffers\.g_buffer\[\d\]\.u_sram\.u_macro/B_DOUT", r""),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("SRAM inputs", r"", r"u_macro/"),
    ("broadcast to the lanes", r"^u_buffers\.", r"^g_lane\["),
    ("grant to the lanes", r"^u_arbiter\.", r"^g_lane\["),
    ("clock-gate enables", r"", r"u_cell/GATE$"),
    ("lane loop multiplies", r"^g_lane\[", r"^g_lane\["),
    ("pass control to the lanes", r"^u_pass_control\.", r"^g_lane\["),
    ("polyphase products", r"^u_channelizer\.u_polyphase\.", r"^u_channelizer\.u_polyphase\."),
    ("FFT twiddle products", r"^u_channelizer\.u_fft\.", r"^u_channelizer\.u_fft\."),
    ("channelizer sequencing", r"^u_channelizer\.", r"^u_channelizer\."),
]


def unit_of(pin):
    if "/" not in pin and "." not in pin:
        return "ports"
    parts = pin.split(".")
    unit = parts[0]
    if unit == "u_channelizer" and len(parts) > 2:
        unit = f"{parts[0]}.{parts[1]}"
    return re.sub(r"\[\d+\]", "[*]", unit)


def cause_of(start, end):
    for name, start_pattern, end_pattern in CAUSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", help="tab-separated lists of flow/gap_report.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints with slack under this")
    args = parser.parse_args()

    rows = []
    for path in args.lists:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    sys.exit(f"{path}:{number}: {len(fields)} fields, not 7")
                mode, check, slack, end, start = fields[:5]
                rows.append((mode, check, float(slack), end, start))
    if not rows:
        sys.exit("no endpoints read")

    groups = defaultdict(list)
    for mode, check, slack, end, start in rows:
        if slack < args.limit:
            groups[(mode, check, cause_of(start, end), unit_of(end))].append((slack, end, start))

    print(f"{'mode':6} {'check':6} {'cause':30} {'unit':28} {'count':>5} {'worst':>7}  worst endpoint")
    total = 0
    for key in sorted(groups, key=lambda k: min(s for s, _, _ in groups[k])):
        mode, check, cause, unit = key
        items = sorted(groups[key])
        total += len(items)
        slack, end, start = items[0]
        print(f"{mode:6} {check:6} {cause:30} {unit:28} {len(items):5d} {slack:7.3f}  {end} from {start}")
    print(f"{total} endpoints under {args.limit} ns")


if __name__ == "__main__":
    main()
