#!/usr/bin/env python3
# Netlist copy without some top ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+\\?{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"strip_ports: {args.netlist} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in args.port)

    # Turn each output declaration into a wire, once
    for port in args.port:
        declaration = rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;\s*\n"
        wire = rf"^\s*wire\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;"
        if not re.search(declaration, body, re.M):
            sys.exit(f"strip_ports: {port} is not declared as an output")
        if re.search(wire, body, re.M):
            body = re.sub(declaration, "", body, count=1, flags=re.M)
        else:
            body = re.sub(declaration, lambda match: f"  wire {match.group(1) or ''}{port};\n", body, count=1, flags=re.M)
        print(f"strip_ports: {port} taken off {args.top}")

    text = text[:header.start()] + f"module {args.top} ({kept});" + body + text[end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
