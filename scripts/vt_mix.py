#!/usr/bin/env python3
"""Share of SLVT cells in an ASAP7 netlist or DEF, held to the Vt plan."""

import argparse
import collections
import gzip
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match:
            yield match.group(1)


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        yield match.group(1)


def count(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = masters_of_def(text) if is_def else masters_of_verilog(text)
    flavours = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog or DEF, plain or .gz")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    options = parser.parse_args()
    try:
        flavours = count(options.design)
    except (OSError, ValueError) as error:
        print(f"vt_mix: {options.design}: {error}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_mix: {options.design}: no ASAP7 cells found")
        return 2
    share = 100.0 * flavours["SL"] / total
    row = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM") if flavours[name])
    verdict = "ok" if share <= options.limit else "over"
    print(f"vt_mix: {options.design}: {total} cells ({row}), SLVT {share:.1f}% against {options.limit:g}%: {verdict}")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
