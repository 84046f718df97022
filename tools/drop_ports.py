#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        # Turn the port into a plain wire of the module
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){port}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output {port} in {source}")
        header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
        names = [name.strip() for name in header.group(1).split(",")]
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        print(f"drop_ports: {port} taken off {target}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
