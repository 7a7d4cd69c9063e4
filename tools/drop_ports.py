#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header_end = text.index(";")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: no port {' '.join(sorted(missing))} in {source}")
    kept = [name for name in names if name not in ports]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ")"
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is declared {count} times as an output in {source}")
    with open(target, "w") as out:
        out.write(header + body)


if __name__ == "__main__":
    main()
