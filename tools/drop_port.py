#!/usr/bin/env python3
# ============================================================================
# drop_port.py : turns an output port of a netlist into a wire
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_port.py NETLIST PORT")
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()
    head_end = text.index(");")
    head = text[:head_end]
    new_head = re.sub(r"\s*,?\s*\b" + re.escape(port) + r"\b(?=\s*[,)]|\s*$)", "", head, count=1)
    if new_head == head:
        sys.exit(f"drop_port: {port} is not in the port list of {path}")
    body = text[head_end:]
    body, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if not count:
        sys.exit(f"drop_port: no output declaration of {port} in {path}")
    sys.stdout.write(new_head + body)


if __name__ == "__main__":
    main()
