#!/usr/bin/env python3
"""Netlist copy with the buffers of some output ports written as assignments."""

# The equivalence check takes the scan outputs off both sides, and with them
# every assignment to them. A buffer that drives such a port would keep the
# port's name in the netlist, so it is written as the assignment it stands
# for. The buffer drives nothing else, and the compared outputs are unchanged.

import argparse
import re
import sys

BUFFER = re.compile(
    r"^[ \t]*sg13g2_buf_\d+[ \t]+\S+[ \t]*\(\s*"
    r"(?:\.A\((?P<input>[^()]+?)\),\s*\.X\((?P<port>(?P<name>\w+)\[\d+\])\)"
    r"|\.X\((?P<port2>(?P<name2>\w+)\[\d+\])\),\s*\.A\((?P<input2>[^()]+?)\))\);[ \t]*\n",
    re.M,
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--ports", nargs="+", required=True, help="output port names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    count = 0

    def assign(match):
        nonlocal count
        name = match.group("name") or match.group("name2")
        port = match.group("port") or match.group("port2")
        source = match.group("input") or match.group("input2")
        if name not in args.ports:
            return match.group(0)
        count += 1
        return f" assign {port} = {source.strip()} ;\n"

    text = BUFFER.sub(assign, text)
    if count == 0:
        sys.exit(f"port_buffers_as_assigns: no buffer drives {' '.join(args.ports)} in {args.netlist}")
    with open(args.out, "w") as file:
        file.write(text)
    print(f"port_buffers_as_assigns: {count} port buffers written as assignments in {args.out}")


if __name__ == "__main__":
    main()
