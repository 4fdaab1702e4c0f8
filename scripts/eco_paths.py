#!/usr/bin/env python3
"""List the endpoints that miss a slack margin, and the pins over their transition limit, from timing reports in OpenSTA's report formats and from sign-off's table of every endpoint's slack."""

import argparse
import fnmatch
import pathlib
import re
import os
import sys

REPORT_NAMES = ("setup.rpt", "hold.rpt", "max_slew.rpt", "sta.tsv")
TABLE_NAME = "sta.tsv"
# Rows of the table by their first field: slack rows give one endpoint each, the rest describe
# the session; a table ends with its end row.
TABLE_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "end", "loaded", "macro_pin", "nearest", "origin",
               "port", "reference", "register", "sdc", "sink", "slack", "width", "worst"}
TABLE_SIDES = {"max": "setup", "min": "hold"}
TABLE_CHECKS = {"max": {"setup", "output setup", "latch setup", "recovery"}, "min": {"hold", "output hold", "removal"}}
SLEW_NAME = "max_slew.rpt"
SLEW_TITLE = re.compile(r"^max slew\s*$")
SLEW_HEAD = re.compile(r"^Pin\s+Limit\s+Slew\s+Slack\s*$")
SLEW_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
FLAT_TITLE = re.compile(r"^flat timing, (\w+) (\w+) corner and mode, (ps|ns)$")
PIN_LINE = re.compile(r"^[\s\d.\-]*[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")
# fanout, load, transition, delay and time ahead of an output pin on a path
DRIVER_LINE = re.compile(r"^\s*\d+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")
ARRIVAL = re.compile(r"^\s*-?[\d.]+\s+data arrival time\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
END_GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
VERDICT = re.compile(r"\((MET|VIOLATED)\)|slack \(")
SCALE = {"ns": 1000.0, "ps": 1.0}


class ReportError(Exception):
    pass


def report_files(names):
    files = []
    for name in names:
        path = pathlib.Path(name)
        if path.is_dir():
            found = sorted(p for p in path.rglob("*") if p.name in REPORT_NAMES)
            if not found:
                raise ReportError(f"{path}: no setup.rpt, hold.rpt, max_slew.rpt or sta.tsv below it")
            files.extend(found)
        elif path.is_file():
            files.append(path)
        else:
            raise ReportError(f"{path}: no such report")
    return files


def view_of(path, lines):
    """Mode, corner and time unit of a report, from sign-off's folder layout or the flat check's title."""
    title = FLAT_TITLE.match(lines[0].strip()) if lines else None
    if title:
        corner, mode, unit = title.groups()
        return mode, corner, unit
    if path.name in REPORT_NAMES and len(path.parts) >= 3:
        return path.parts[-3], path.parts[-2], "ns"
    raise ReportError(f"{path}: neither a sign-off timing report (MODE/CORNER/setup.rpt) nor a flat timing report")


def parse_slew(path, lines):
    """Transition rows of sign-off's max_slew.rpt: every line is a title, a header, a rule or a row."""
    mode, corner = path.parts[-3], path.parts[-2]
    paths = []
    for number, line in enumerate(lines):
        text = line.strip()
        if not text or SLEW_TITLE.match(text) or SLEW_HEAD.match(text) or set(text) == {"-"}:
            continue
        row = SLEW_ROW.match(text)
        if not row:
            raise ReportError(f"{path}:{number + 1}: transition line not understood: {text}")
        paths.append(("slew", row.group(1), float(row.group(4)) * SCALE["ns"], row.group(5), (), ()))
    return mode, corner, paths


def parse_table(path, lines):
    """Slack rows of sign-off's endpoint table: side, check, a flag, slack in ns, endpoint and startpoint."""
    if len(path.parts) < 3:
        raise ReportError(f"{path}: not in sign-off's MODE/CORNER folders")
    mode, corner = path.parts[-3], path.parts[-2]
    paths = []
    ended = False
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] not in TABLE_KINDS:
            raise ReportError(f"{path}:{number + 1}: row kind '{fields[0]}' not understood")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in TABLE_SIDES or fields[2] not in TABLE_CHECKS[fields[1]]:
            raise ReportError(f"{path}:{number + 1}: slack row not understood: {line}")
        try:
            slack = float(fields[4]) * SCALE["ns"]
        except ValueError:
            raise ReportError(f"{path}:{number + 1}: slack '{fields[4]}' is no number") from None
        paths.append((TABLE_SIDES[fields[1]], fields[5], slack, "VIOLATED" if slack < 0 else "MET", (), ()))
    if not ended:
        raise ReportError(f"{path}: the table has no end row, so it may be cut short")
    if not paths:
        raise ReportError(f"{path}: no slack row")
    return mode, corner, paths


def parse(path):
    lines = path.read_text().splitlines()
    if path.name == TABLE_NAME:
        return parse_table(path, lines)
    if path.name == SLEW_NAME:
        if len(path.parts) < 3:
            raise ReportError(f"{path}: not in sign-off's MODE/CORNER folders")
        return parse_slew(path, lines)
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path}: empty report")
    mode, corner, unit = view_of(path, lines)
    scale = SCALE[unit]
    paths = []
    used = set()
    block = None
    group_kind = None

    def fail(number, text):
        raise ReportError(f"{path}:{number + 1}: {text}")

    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            if block is not None:
                fail(block["start"], "path without a slack line")
            start = line.split(None, 2)[1] if len(line.split()) > 1 else ""
            block = {"start": number, "pin": None, "pins": [], "arrived": False, "from": start, "data": False,
                     "drivers": []}
            group_kind = None
            used.add(number)
            continue
        if block is not None:
            if line.startswith("Endpoint:"):
                block["end"] = line.split(None, 1)[1].strip() if len(line.split(None, 1)) > 1 else ""
            elif line.startswith("Path Type:"):
                kind = line.split(":", 1)[1].strip()
                if kind not in ("max", "min"):
                    fail(number, f"unknown path type '{kind}'")
                block["kind"] = "setup" if kind == "max" else "hold"
            elif ARRIVAL.match(line) and not block["arrived"]:
                block["arrived"] = True
            elif not block["arrived"]:
                pin = PIN_LINE.match(line)
                if pin:
                    block["pin"] = pin.group(1)
                    block["pins"].append(pin.group(1))
                    # The data path starts at the startpoint's own pin; the clock tree ahead of it
                    # is not listed for transition.
                    name = pin.group(1)
                    if name == block["from"] or name.startswith(block["from"] + "/"):
                        block["data"] = True
                    driver = DRIVER_LINE.match(line)
                    if driver and block["data"]:
                        block["drivers"].append((driver.group(5), driver.group(6), float(driver.group(2)) * scale))
            slack = SLACK.match(line)
            if slack:
                used.add(number)
                for key, text in (("end", "no Endpoint line"), ("kind", "no Path Type line")):
                    if key not in block:
                        fail(block["start"], text)
                if not block["arrived"] or block["pin"] is None:
                    fail(block["start"], "no data arrival pin")
                end = block["end"].split()[0] if block["end"] else ""
                if block["pin"] != end and not block["pin"].startswith(end + "/"):
                    fail(block["start"], f"arrival pin {block['pin']} is not at endpoint {end}")
                paths.append((block["kind"], block["pin"], float(slack.group(1)) * scale, slack.group(2),
                              tuple(block["pins"]), tuple(block["drivers"])))
                block = None
            continue
        group = END_GROUP.match(line)
        if group:
            group_kind = "setup" if group.group(1).startswith("max") else "hold"
            used.add(number)
            continue
        row = END_ROW.match(line)
        if row:
            if group_kind is None:
                fail(number, "endpoint row outside a max_delay/setup or min_delay/hold table")
            paths.append((group_kind, row.group(1), float(row.group(5)) * scale, row.group(6), (), ()))
            used.add(number)
            continue

    if block is not None:
        fail(block["start"], "path without a slack line")
    for number, line in enumerate(lines):
        if VERDICT.search(line) and number not in used:
            fail(number, f"slack line not understood: {line.strip()}")
    if not paths:
        raise ReportError(f"{path}: no timing path found")
    return mode, corner, paths


class Netlist:
    """Ports and instance connections of a hardened block's structural netlist."""

    PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);")
    CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.masters = {}
        text = pathlib.Path(path).read_text()
        statement = ""
        for line in text.splitlines():
            port = self.PORT.match(line)
            if port:
                if port.group(1) == "input":
                    self.inputs.update(name.strip() for name in port.group(2).split(","))
                continue
            if statement or self.CELL.match(line):
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    cell = self.CELL.match(statement)
                    if cell:
                        name = cell.group(2).strip()
                        name = name[1:] if name.startswith("\\") else name
                        self.cells[name] = [(pin, net.strip()) for pin, net in self.PIN.findall(cell.group(3))]
                        self.masters[name] = cell.group(1)
                    statement = ""
        if not self.inputs or not self.cells:
            raise ReportError(f"{path}: no input ports or no cells found, not a structural netlist")

    def load(self, driver, follower):
        """The input pins of cell follower on the net that pin driver (cell/PIN) drives."""
        inst, _, name = driver.rpartition("/")
        nets = [net for pin, net in self.cells.get(inst, []) if pin == name]
        if len(nets) != 1:
            raise ReportError(f"{self.path}: no pin {driver}")
        pins = [pin for pin, net in self.cells.get(follower, []) if net == nets[0]]
        if not pins:
            raise ReportError(f"{self.path}: cell {follower} has 0 pins on the net of {driver}")
        return [f"{follower}/{pin}" for pin in pins]

    def entry(self, inst):
        """The input port of the block that feeds this cell."""
        if inst not in self.cells:
            raise ReportError(f"{self.path}: no cell {inst}")
        ports = {net for _, net in self.cells[inst] if net.split("[")[0].lstrip("\\") in self.inputs}
        if len(ports) != 1:
            raise ReportError(f"{self.path}: cell {inst} is fed by {len(ports)} input ports, not one")
        return ports.pop()


def boundary_end(pins, end, netlist):
    """For a path that ends inside a hardened instance, the pin of that instance where it enters,
    named at this level; None where the path lies inside the instance alone."""
    head = end.partition("/")[0]
    entry = None
    for index, pin in enumerate(pins):
        if not pin.startswith(head + "/"):
            entry = None
        elif entry is None and index > 0:
            entry = pin
    if entry is None:
        return None
    inst = entry[len(head) + 1:].rpartition("/")[0]
    return f"{head}/{netlist.entry(inst)}"


def read_list(path):
    """Rows of an earlier path list: kind, pin, worst slack and views."""
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines()):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold", "slew"):
            raise ReportError(f"{path}:{number + 1}: path list line not understood: {line}")
        try:
            slack = float(fields[2])
        except ValueError:
            raise ReportError(f"{path}:{number + 1}: slack '{fields[2]}' is no number") from None
        rows.append((fields[0], fields[1], slack, fields[3].split(",")))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*",
                        help="report files, or folders holding MODE/CORNER/{setup,hold,max_slew}.rpt")
    parser.add_argument("--margin", type=float, default=0.0, help="list ends with less slack than this, in ps")
    parser.add_argument("--hold-margin", type=float, metavar="PS",
                        help="list hold ends with less slack than this, in ps, in place of --margin")
    parser.add_argument("--within", metavar="INSTANCE",
                        help="keep only pins inside this hardened instance (a glob), named as inside it")
    parser.add_argument("--boundary", metavar="NETLIST",
                        help="netlist of the hardened block: a flat path that ends inside one of its instances "
                             "is listed at the instance's input pin where it enters")
    parser.add_argument("--keep", metavar="LIST", help="an earlier path list whose rows are kept")
    parser.add_argument("--correct", action="store_true",
                        help="the reports read the layout that the kept list made: an end in both is listed with "
                             "its kept slack less its shortfall under the margin there, so that the next ECO aims "
                             "further by what this one fell short")
    parser.add_argument("--path-slew", metavar="PS", type=float,
                        help="on each setup path with negative slack, list for transition the load of every cell "
                             "of this level whose output transition exceeds PS ps, with PS as its limit, so that the "
                             "ECO sizes its driver")
    parser.add_argument("--netlist", metavar="NETLIST",
                        help="this level's netlist, which names the load pins for --path-slew")
    parser.add_argument("--out", required=True, help="path list to write")
    options = parser.parse_args()

    try:
        if not options.reports:
            raise ReportError("no report given")
        if options.within and options.boundary:
            raise ReportError("--within and --boundary name opposite levels; give one")
        netlist = Netlist(options.boundary) if options.boundary else None
        if (options.path_slew is None) != (options.netlist is None):
            raise ReportError("--path-slew and --netlist go together")
        if options.path_slew is not None and options.within:
            raise ReportError("--path-slew lists cells of the top level, which --within leaves")
        own = Netlist(options.netlist) if options.netlist else None
        path_slews = {}
        boundary_drivers = set()
        margins = {"setup": options.margin, "slew": options.margin,
                   "hold": options.margin if options.hold_margin is None else options.hold_margin}
        if options.correct and not options.keep:
            raise ReportError("--correct needs the list that made the layout, in --keep")
        ends = {}
        kept = {}
        skipped = set()
        ports = set()
        if options.keep:
            for kind, pin, slack, views in read_list(options.keep):
                worst, seen = ends.get((kind, pin), (slack, []))
                ends[(kind, pin)] = (min(worst, slack), seen + views)
            if options.correct:
                kept, ends = ends, {}
        for path in report_files(options.reports):
            mode, corner, paths = parse(path)
            flat = path.name not in REPORT_NAMES
            entries = {}
            if netlist:
                for kind, pin, slack, verdict, pins, _ in paths:
                    if pins and "/" in pin.partition("/")[2]:
                        entries[(kind, pin)] = boundary_end(pins, pin, netlist)
            under = 0
            for kind, pin, slack, verdict, pins, drivers in paths:
                # A violation printed as 0.0000 was rounded up to it.
                margin = margins[kind]
                if slack >= margin and not (verdict == "VIOLATED" and margin >= 0):
                    continue
                under += 1
                # Only paths that miss outright: a driver sized for a path inside the margin costs
                # its own driver a larger load, and the list's margin rows serve those.
                if own and kind == "setup" and slack < 0:
                    names = [name for name, _, _ in drivers]
                    for name, master, slew in drivers:
                        inst = name.rpartition("/")[0]
                        if "/" in inst or "_ASAP7_75t_" not in master or slew <= options.path_slew:
                            continue
                        following = pins[pins.index(name) + 1:]
                        if not following:
                            raise ReportError(f"{path}: {name} ends its path, so it drives no pin of it")
                        nxt = following[0].rpartition("/")[0]
                        if nxt in own.masters and "_ASAP7_75t_" not in own.masters[nxt]:
                            # the report names the hardened instance's pin itself
                            loads = [following[0]]
                        elif nxt in own.cells:
                            loads = own.load(name, nxt)
                        elif netlist:
                            # a flat path enters the hardened instance at the pin that feeds its cell
                            head = following[0].partition("/")[0]
                            loads = [f"{head}/{netlist.entry(nxt[len(head) + 1:])}"]
                        else:
                            boundary_drivers.add(name)
                            continue
                        for load in loads:
                            worst, views = path_slews.get(load, (options.path_slew - slew, []))
                            path_slews[load] = (min(worst, options.path_slew - slew), views + [f"{mode}/{corner}"])
                head, _, rest = pin.partition("/")
                # The flat check leaves the top's ports to sign-off, whose budgets it does not read.
                if flat and not rest and not options.within:
                    ports.add(pin)
                    continue
                if options.within:
                    if "/" not in rest or not fnmatch.fnmatchcase(head, options.within):
                        skipped.add(pin)
                        continue
                    pin = rest
                elif "/" in rest:
                    if not netlist:
                        skipped.add(pin)
                        continue
                    if (kind, pin) not in entries:
                        raise ReportError(f"{path}: {kind} end {pin} lies in a hardened instance and the report "
                                          f"shows no path to it; report more paths")
                    if entries[(kind, pin)] is None:
                        skipped.add(pin)
                        continue
                    pin = entries[(kind, pin)]
                worst, views = ends.get((kind, pin), (slack, []))
                ends[(kind, pin)] = (min(worst, slack), views + [f"{mode}/{corner}"])
            print(f"eco_paths: {path}: {len(paths)} paths, {under} under {options.margin:g} ps ({mode} {corner})")
    except (OSError, ReportError) as error:
        print(f"eco_paths: {error}", file=sys.stderr)
        return 2

    if options.correct:
        for key, (slack, views) in kept.items():
            if key in ends:
                new, seen = ends[key]
                ends[key] = (slack - (margins[key[0]] - new), views + seen)
            else:
                ends[key] = (slack, views)

    for load, (slack, views) in path_slews.items():
        worst, seen = ends.get(("slew", load), (slack, []))
        ends[("slew", load)] = (min(worst, slack), seen + views)

    for name in sorted(boundary_drivers):
        print(f"eco_paths: {name} left out of the transition list, it drives a hardened instance's pin "
              f"and no --boundary netlist names it")
    for pin in sorted(ports):
        print(f"eco_paths: {pin} left out, a port of the top, which the flat check leaves to sign-off")
    for pin in sorted(skipped):
        print(f"eco_paths: {pin} left out, it lies in another level of the hierarchy")
    rows = sorted(ends.items(), key=lambda item: (item[0][0], item[1][0]))
    with open(options.out, "w") as out:
        out.write("# generated by scripts/eco_paths.py from "
                  + " ".join(os.path.relpath(r) for r in options.reports)
                  + (f", {'correcting' if options.correct else 'with the rows of'} {os.path.relpath(options.keep)}"
                     if options.keep else "")
                  + (f", ends in hardened instances at their entry pins by {os.path.relpath(options.boundary)}"
                     if options.boundary else "")
                  + (f", loads of cells over {options.path_slew:g} ps on failing setup paths by "
                     f"{os.path.relpath(options.netlist)}" if own else "") + "\n")
        out.write(f"# kind, pin, worst slack (ps), views; ends under {options.margin:g} ps"
                  + (f", hold ends under {options.hold_margin:g} ps" if options.hold_margin is not None else "")
                  + "\n")
        for (kind, pin), (slack, views) in rows:
            out.write(f"{kind}\t{pin}\t{slack:.2f}\t{','.join(sorted(set(views)))}\n")
    counts = {kind: sum(1 for (k, _) in ends if k == kind) for kind in ("setup", "hold", "slew")}
    print(f"eco_paths: {counts['setup']} setup and {counts['hold']} hold ends, {counts['slew']} transition pins"
          f" listed in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
