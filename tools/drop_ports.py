#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : turn netlist output ports into plain wires
# =============================================================================
"""drop_ports.py PORT... < netlist.v > copy.v"""

import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header = re.sub(r",\s*\\?%s\b" % re.escape(port), "", header)
        header = re.sub(r"\(\s*\\?%s\b\s*,?" % re.escape(port), "(", header)
        text_body = text[header_end:]
        text_body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                           lambda m: "wire%s %s;" % (m.group(1) or "", port),
                           text_body, count=1)
        text = header + text_body
        header_end = text.index(");")
        header = text[:header_end]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
