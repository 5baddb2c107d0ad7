#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


# Turn each port into a plain wire, so that cells driving it stay connected
def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        raise SystemExit("drop_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"drop_ports: {port} is not a port of the first module")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as output:
        output.write(drop_ports(text, ports))
    print(f"drop_ports: {', '.join(ports)} taken off {copy}")


if __name__ == "__main__":
    main()
