#!/usr/bin/env python3
"""Netlist copy without an output port"""

import re
import sys


def fail(message):
    print(f"strip_port: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: strip_port.py TOP PORT NETLIST COPY")
    top, port, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the header of the top module
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(([^;]*)\)\s*;", text)
    if not header:
        fail(f"no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"module {top} has no port {port}")

    # Drop the port from the header, and keep it as a wire inside
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    body = text[header.start():]
    declaration = re.compile(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;")
    if len(declaration.findall(body)) != 1:
        fail(f"expected one output declaration of {port} in module {top}")
    body = declaration.sub(rf"wire \1{port};", body, count=1)
    text = text[: header.start()] + body

    open(target, "w").write(text)
    print(f"strip_port: {target} has no port {port}")


if __name__ == "__main__":
    main()
