#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the simulator."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHECK = "scan-shift"
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*(DFF\w+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(", re.M)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
CHAIN_LINE = re.compile(r"^chain (\d+) length (-?\d+) parity (\S+) compared (\d+) mismatches (\d+) (ok|broken)$", re.M)


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def readable(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing input {path} ({what})")
    return path


def cell_models(model_dir, out_dir):
    """The kit's models as they are for RVT, and run-time copies renamed for LVT and SLVT."""
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    for source in sources:
        readable(source, "cell model")
    files = list(sources)
    out_dir.mkdir(parents=True, exist_ok=True)
    for flavour in ("L", "SL"):
        for source in sources:
            text = PRIMITIVE.sub("", source.read_text())
            copy = out_dir / source.name.replace("RVT", f"{flavour}VT").replace("empty", f"empty_{flavour}")
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)
    return files


def cut(arguments):
    """A copy of a netlist whose first scan flop takes a constant for its scan input."""
    text = readable(arguments.netlist, "netlist").read_text()
    first = SCAN_FLOP.search(text)
    if not first:
        fail(f"no scan flop in {arguments.netlist}")
    start = first.start()
    end = text.index(";", start)
    instance = text[start:end]
    changed, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", instance)
    if count != 1:
        fail(f"{first.group(2)} has no single SI connection")
    pathlib.Path(arguments.out).write_text(text[:start] + changed + text[end:])
    print(f"cut: scan input of {first.group(2)} tied low in {arguments.out}")


def first(arguments):
    """The name of a netlist's first scan flop."""
    found = SCAN_FLOP.search(readable(arguments.netlist, "netlist").read_text())
    if not found:
        fail(f"no scan flop in {arguments.netlist}")
    print(found.group(2).lstrip("\\"))


def run(arguments):
    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    port_netlist = readable(arguments.port_netlist, "partition netlist")
    netlists = [port_netlist]
    text = port_netlist.read_text()
    flops = len(SCAN_FLOP.findall(text))
    plain = len(PLAIN_FLOP.findall(text))
    bound = flops
    own_names = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(text)}
    if arguments.level == "top":
        top_netlist = readable(arguments.top_netlist, "top netlist")
        text = top_netlist.read_text()
        copies = len(re.findall(rf"^\s*{arguments.partition}\s+\S+\s*\(", text, re.M))
        own = len(SCAN_FLOP.findall(text))
        if not copies:
            fail(f"no instance of {arguments.partition} in {top_netlist}")
        flops = own + copies * flops
        own_names = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(text)}
        plain = len(PLAIN_FLOP.findall(text)) + copies * plain
        bound = own + bound
        netlists.append(top_netlist)
    if not flops:
        fail(f"no scan flop in the {arguments.level} netlist")
    # scan flops that the layout takes out of the chains, by name in the level's own netlist
    for name in arguments.outside:
        if name not in own_names:
            fail(f"--outside names {name}, which is no scan flop of the {arguments.level} netlist")
    chained = flops - len(arguments.outside)

    models = cell_models(pathlib.Path(arguments.models), out_dir / "cells")
    extra = [readable(path, "model") for path in arguments.extra]
    bench = [readable(path, "bench") for path in arguments.bench]
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in extra[:1] + models + extra[1:] + netlists + bench))

    command = shlex.split(arguments.sim) + ["-f", str(file_list), "--top", arguments.tb,
                                            f"+bound={bound}", f"+least={arguments.least}"]
    log = out_dir / "sim.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()

    chains = [(int(c), int(length), parity, int(compared), int(mismatches), state)
              for c, length, parity, compared, mismatches, state in CHAIN_LINE.findall(text)]
    report = out_dir / "chains.rpt"
    report.write_text("".join(f"chain {c:2d}: {length:6d} flops, output parity {parity}, {compared} bits compared, "
                              f"{mismatches} wrong, {state}\n" for c, length, parity, compared, mismatches, state in chains))
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", text, re.M)
    shifted = sum(length for _, length, *_ in chains if length > 0)
    broken = [c for c, *_, state in chains if state != "ok"]
    figure = (f"{arguments.level}, {len(chains)} chains, {shifted} of {flops} scan flops shifted, "
              f"{len(arguments.outside)} left out by name, {plain} flops without scan")
    if code != 0 or not verdict:
        fail(f"the simulation ended with {code} and no verdict, see {log}")
    if len(chains) != arguments.chains:
        fail(f"{len(chains)} chain reports for {arguments.chains} chains, see {log}")
    if broken:
        first = chains[broken[0]]
        fail(f"{figure}; chains {', '.join(map(str, broken))} broken "
             f"(chain {first[0]}: length {first[1]}, {first[4]} wrong bits), see {report}")
    if verdict[-1] != "PASS":
        fail(f"{figure}; the bench failed, see {log}")
    if shifted != chained:
        fail(f"{figure}: the chains hold {shifted} flops, the netlists {flops} of which {chained} belong in them")
    lengths = sorted(length for _, length, *_ in chains)
    print(f"PASS {CHECK}: {figure}, chain lengths {lengths[0]} to {lengths[-1]}, parity as the lengths give")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("run", help="simulate a shift through every chain")
    shift.add_argument("--level", choices=("port", "top"), required=True)
    shift.add_argument("--sim", required=True, help="simulator command")
    shift.add_argument("--tb", required=True, help="bench module")
    shift.add_argument("--bench", nargs="+", required=True, help="bench files")
    shift.add_argument("--chains", type=int, required=True)
    shift.add_argument("--port-netlist", required=True)
    shift.add_argument("--top-netlist")
    shift.add_argument("--partition", default="rtr_port")
    shift.add_argument("--models", required=True, help="folder of the kit's cell models")
    shift.add_argument("--extra", nargs="+", default=[], help="package first, then macro models")
    shift.add_argument("--least", type=int, default=64, help="pattern bits compared at least per chain")
    shift.add_argument("--outside", nargs="*", default=[],
                       help="scan flops of the level's own netlist that belong in no chain")
    shift.add_argument("--out", required=True)
    shift.set_defaults(action=run)
    edit = commands.add_parser("cut", help="tie the scan input of the first scan flop low")
    edit.add_argument("netlist")
    edit.add_argument("out")
    edit.set_defaults(action=cut)
    name = commands.add_parser("first", help="name the first scan flop")
    name.add_argument("netlist")
    name.set_defaults(action=first)
    arguments = parser.parse_args()
    if arguments.command == "run" and arguments.level == "top" and not arguments.top_netlist:
        fail("the top level needs --top-netlist")
    arguments.action(arguments)


if __name__ == "__main__":
    main()
