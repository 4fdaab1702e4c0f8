#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def drop_outputs(text, top, names):
    match = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")
    ports = [port.strip() for port in match.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    header = "module %s (%s);" % (top, ",\n    ".join(port for port in ports if port not in names))

    body = text[match.end():end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % name, body)
        if count != 1:
            raise ValueError(f"{name} is declared {count} times as an output")
    return text[:match.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, a bus by its name")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_outputs(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"drop_outputs: {args.netlist}: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
