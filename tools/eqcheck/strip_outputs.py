"""Copies a flat netlist with some output ports of its top turned into inner wires."""

import re
import sys


def strip(text, top, names):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {top} not found")
    header_end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():header_end].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit(f"not every one of {', '.join(names)} is a port of {top}")
    body_end = text.index("endmodule", header_end)
    body = text[header_end + 2:body_end]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"no output declaration of {name}")
    return text[:start.end()] + ", ".join(kept) + ");" + body + text[body_end:]


if __name__ == "__main__":
    source, target, top, *names = sys.argv[1:]
    with open(source) as given:
        text = given.read()
    with open(target, "w") as written:
        written.write(strip(text, top, names))
