#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST TOP PORT OUT")
    netlist, top, port, out = sys.argv[1:]
    text = open(netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{top} has no port {port}")
    ports.remove(port)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {top}")

    new_header = f"module {top}(" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + body + text[body_end:]
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
