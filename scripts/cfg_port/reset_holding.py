#!/usr/bin/env python3
"""Copy the register port with an asynchronous cfg reset added to its holding registers."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_holding.py PORT_IN PORT_OUT")
    text = open(sys.argv[1]).read()

    # the clocked block without a reset that loads the held address
    block = re.compile(r"always_ff @\(posedge (\w+)\) begin\n(?P<body>(?:(?!\bend\b).*\n)*?)\s*end\n")
    for match in block.finditer(text):
        body = match.group("body")
        if "cfg_addr_q" not in body:
            continue
        targets = re.findall(r"^\s*(\w+)\s*<=", body, re.MULTILINE)
        resets = "".join(f"      {name} <= '0;\n" for name in targets)
        loads = "".join("  " + line + "\n" for line in body.rstrip("\n").split("\n"))
        replacement = (f"always_ff @(posedge {match.group(1)} or negedge rst_cfg_n) begin\n"
                       f"    if (!rst_cfg_n) begin\n{resets}    end else begin\n{loads}    end\n  end\n")
        text = text[:match.start()] + replacement + text[match.end():]
        open(sys.argv[2], "w").write(text)
        print(f"reset added to {', '.join(targets)}")
        return
    sys.exit("no clocked block without a reset loads cfg_addr_q")


if __name__ == "__main__":
    main()
