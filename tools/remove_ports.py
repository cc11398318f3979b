#!/usr/bin/env python3
# ============================================================================
# remove_ports.py - copy a netlist without some output ports
# ============================================================================
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + name + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";",
                              text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [item.strip() for item in header.group(1).split(",")]
        kept = [item for item in names if item != port]
        if len(kept) == len(names):
            sys.exit(f"remove_ports: {port} is not in the port list")
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
