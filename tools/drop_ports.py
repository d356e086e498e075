#!/usr/bin/env python3
# Netlist copy without some outputs

import argparse
import re
import sys
from pathlib import Path


def drop(text, top, ports):
    """Turn the named outputs of module top into internal wires; fail if one is missing."""
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    body_end = text.index("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"module {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            raise ValueError(f"port {port} of {top} is not declared as one output")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, turning some outputs of its top into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    try:
        text = drop(Path(args.netlist).read_text(), args.top, args.port)
    except ValueError as error:
        print(f"drop_ports: {error}", file=sys.stderr)
        return 1
    Path(args.copy).write_text(text)
    print(f"drop_ports: wrote {args.copy} without {' '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
