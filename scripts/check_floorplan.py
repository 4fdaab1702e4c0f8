#!/usr/bin/env python3
"""Hold a placed layout (DEF) and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py port|top LAYOUT.def [NAME=VALUE ...]

The flow settings come from the level's config.mk as make reads it; NAME=VALUE words
are passed to make and override them (a test case names its own outline this way).
Every miss is printed, and the exit status is 1 if there is any.
"""

import glob
import os
import re
import subprocess
import sys

PLAN = {
    "port": {"config": "flow/rtr_port/config.mk", "signal_top": "M6", "supply_top": "M6"},
    "top": {"config": "flow/rtr_top/config.mk", "signal_top": "M7", "supply_top": "M9"},
}
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
WEST_LINKS = ("lnk_xp_", "lnk_yp_", "lnk_zp_", "nic0_")
EAST_LINKS = ("lnk_xn_", "lnk_yn_", "lnk_zn_", "nic1_")
PIN_REACH = 0.5


def settings(config, names, overrides):
    """Values of make variables as the flow sees them, with the platform folder set."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    rule = "print: ; $(foreach v,$(NAMES),$(info $(v)=$($(v))))@true\n"
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", config, "-f", "-", "print",
         "PLATFORM_DIR=" + platform, "NAMES=" + " ".join(names)] + overrides,
        input=rule, capture_output=True, text=True, check=False)
    if result.returncode:
        raise SystemExit(f"check_floorplan: make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "wire_layers": set(),
              "supply_layers": set(), "blockages": []}
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "placed": False}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(placed=True, x=float(words[at + 2]) / units, y=float(words[at + 3]) / units,
                             orient=words[at + 5])
        layout["components"][words[1]] = entry
    for words in statements(text, "PINS"):
        entry = {"layer": None, "placed": False, "use": "SIGNAL"}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(placed=True, x=float(words[at + 2]) / units, y=float(words[at + 3]) / units)
        layout["pins"][words[1]] = entry
    for words in statements(text, "NETS"):
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        layout["nets"][words[1]] = pins
        for key in ("ROUTED", "NEW", "FIXED", "COVER"):
            layout["wire_layers"].update(words[i + 1] for i, w in enumerate(words[:-1]) if w == key and words[i + 1] in LAYERS)
    for words in statements(text, "SPECIALNETS"):
        for key in ("ROUTED", "NEW", "FIXED", "COVER"):
            layout["supply_layers"].update(words[i + 1] for i, w in enumerate(words[:-1]) if w == key and words[i + 1] in LAYERS)
    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            layout["blockages"].append([float(words[at + i]) / units for i in (2, 3, 6, 7)])
    return layout


def box(layout, masters, name):
    entry = layout["components"][name]
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master) is not None


def trace_chain(layout, masters, start, end):
    """Flops met from the port start to the port end, through buffers, inverters, lockup latches and blocks."""
    loads = {}
    net_of = {}
    for net, pins in layout["nets"].items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net
            loads.setdefault(net, []).append((comp, pin))
    net = net_of.get(("PIN", start))
    chain = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if ("PIN", end) in loads[net]:
            return chain, None
        following = None
        pending = [net]
        visited = set()
        while pending and following is None:
            current = pending.pop()
            visited.add(current)
            for comp, pin in loads.get(current, []):
                if comp == "PIN":
                    if pin == end:
                        return chain, None
                    continue
                master = layout["components"][comp]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    chain.append(comp)
                    following = net_of.get((comp, "QN"))
                    break
                if master.startswith("DLL") and pin == "D":
                    beyond = net_of.get((comp, "Q"))
                    if beyond and beyond not in visited:
                        pending.append(beyond)
                if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    beyond = net_of.get((comp, "Y"))
                    if beyond and beyond not in visited:
                        pending.append(beyond)
                match = re.match(r"scan_in\\?\[(\d+)\\?\]$", pin)
                if match and masters.get(master, {}).get("class") == "BLOCK":
                    following = net_of.get((comp, pin.replace("scan_in", "scan_out")))
                    chain.append(comp)
                    break
        net = following
    return chain, f"the chain from {start} does not reach {end}"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in PLAN or not all("=" in w for w in sys.argv[3:]):
        raise SystemExit(__doc__)
    level, def_path, overrides = sys.argv[1], sys.argv[2], sys.argv[3:]
    plan = PLAN[level]
    names = ["CORE_AREA", "MAX_ROUTING_LAYER", "ADDITIONAL_LEFS"]
    if level == "port":
        names += ["PORT_WIDTH", "PORT_HEIGHT", "PORT_UTILIZATION", "PORT_SRAM_ROW_Y", "PORT_SRAM_ORIENTATIONS",
                  "PORT_SRAM_CHANNEL", "SCAN_CHAINS_PORT"]
    else:
        names += ["TOP_MACRO_ORIENTATIONS", "TOP_PLL_HALO"]
    values = settings(plan["config"], names, overrides)
    misses = []

    def need(name):
        if not values.get(name):
            misses.append(f"{plan['config']} does not set {name}")
            return None
        return values[name]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = read_lefs(sorted(glob.glob(os.path.join(platform, "*.lef"))) + values.get("ADDITIONAL_LEFS", "").split())
    layout = read_def(def_path)
    components = layout["components"]
    core = [float(v) for v in (need("CORE_AREA") or "0 0 0 0").split()]
    for name, entry in components.items():
        if entry["master"] not in masters:
            misses.append(f"{name}: no LEF for {entry['master']}")
    if misses:
        return report(misses)

    # outline and utilization
    if level == "port":
        width, height = float(need("PORT_WIDTH") or 0), float(need("PORT_HEIGHT") or 0)
        if abs(layout["die"][2] - width) > 0.001 or abs(layout["die"][3] - height) > 0.001:
            misses.append(f"die {layout['die'][2]:.3f} x {layout['die'][3]:.3f} um, planned {width:.3f} x {height:.3f}")
        used = sum(masters[e["master"]]["size"][0] * masters[e["master"]]["size"][1]
                   for e in components.values() if not re.match(r"(FILLER|DECAP)", e["master"]))
        utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
        target = 100.0 * float(need("PORT_UTILIZATION") or 0)
        print(f"utilization {utilization:.1f}% of the core, planned {target:.0f}% +- 2")
        if abs(utilization - target) > 2.0:
            misses.append(f"utilization {utilization:.1f}%, outside {target - 2:.0f} to {target + 2:.0f}%")

    # placement
    unplaced = [name for name, entry in components.items() if not entry["placed"]]
    if unplaced:
        misses.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        return report(misses)

    # macros
    blocks = sorted((n for n, e in components.items() if masters[e["master"]]["class"] == "BLOCK"), key=natural)
    for name in blocks:
        if not inside(box(layout, masters, name), core):
            misses.append(f"{name} is not inside the core")
    if level == "port":
        srams = [n for n in blocks if components[n]["master"] == "fakeregfile_128x64"]
        planned = (need("PORT_SRAM_ORIENTATIONS") or "").split()
        if len(srams) != len(planned):
            misses.append(f"{len(srams)} SRAMs, {len(planned)} planned")
        row_y = float(need("PORT_SRAM_ROW_Y") or 0)
        channel = float(need("PORT_SRAM_CHANNEL") or 0)
        for name, orient in zip(srams, planned):
            entry = components[name]
            if entry["orient"] != ORIENT.get(orient):
                misses.append(f"{name} is {entry['orient']}, planned {ORIENT.get(orient, orient)}")
            if abs(entry["y"] - row_y) > 0.001:
                misses.append(f"{name} stands at y {entry['y']:.3f}, the row at {row_y:.3f}")
        for first, second in zip(srams[0::2], srams[1::2]):
            gap = box(layout, masters, second)[0] - box(layout, masters, first)[2]
            if gap < channel - 0.001:
                misses.append(f"channel between {first} and {second} is {gap:.3f} um, planned {channel:.3f}")
    else:
        planned = dict(word.split("=") for word in (need("TOP_MACRO_ORIENTATIONS") or "").split())
        for name, orient in planned.items():
            if name not in components:
                misses.append(f"planned macro {name} is not in the layout")
            elif components[name]["orient"] != ORIENT.get(orient):
                misses.append(f"{name} is {components[name]['orient']}, planned {ORIENT.get(orient, orient)}")
        halo = need("TOP_PLL_HALO")
        plls = [n for n in blocks if components[n]["master"] == "netpll"]
        if halo is not None and len(plls) != 1:
            misses.append(f"{len(plls)} PLL instances")
        elif halo is not None:
            body = box(layout, masters, plls[0])
            keepout = [body[0] - float(halo), max(0.0, body[1] - float(halo)), body[2] + float(halo), body[3] + float(halo)]
            if not any(inside(keepout, blockage) for blockage in layout["blockages"]):
                misses.append("no placement blockage covers the PLL and its halo")
            for name, entry in components.items():
                if name != plls[0] and overlaps(box(layout, masters, name), keepout):
                    misses.append(f"{name} lies in the PLL keep-out")
        misses += top_floorplan(plan["config"], overrides, def_path, layout, masters)

    # pin sides
    die = layout["die"]
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            misses.append(f"pin {name} is unplaced")
            continue
        if level == "port":
            side = "west" if re.match(r"(rx|tx)_", name) else "east"
        else:
            side = "west" if name.startswith(WEST_LINKS) else "east" if name.startswith(EAST_LINKS) else "south"
        edge = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]), "south": abs(pin["y"] - die[1])}[side]
        if edge > PIN_REACH:
            misses.append(f"pin {name} is not on the {side} edge")

    # routing layers
    top = values.get("MAX_ROUTING_LAYER")
    if top != plan["signal_top"]:
        misses.append(f"MAX_ROUTING_LAYER is {top}, planned {plan['signal_top']}")
    limit = LAYERS.index(plan["signal_top"])
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > limit:
            misses.append(f"pin {name} is on {pin['layer']}, above {plan['signal_top']}")
    for layer in sorted(layout["wire_layers"]):
        if LAYERS.index(layer) > limit:
            misses.append(f"signal wires on {layer}, above {plan['signal_top']}")
    for layer in sorted(layout["supply_layers"]):
        if LAYERS.index(layer) > LAYERS.index(plan["supply_top"]):
            misses.append(f"supply wires on {layer}, above {plan['supply_top']}")

    # scan chains
    flops = [n for n, e in components.items() if is_flop(e["master"])]
    plain = [n for n in flops if not components[n]["master"].startswith("SDF")
             and not (level == "top" and components[n]["master"].startswith("DFFASRHQN"))]
    if plain:
        misses.append(f"{len(plain)} plain flops, such as {plain[0]} ({components[plain[0]]['master']})")
    chains = int(need("SCAN_CHAINS_PORT") or 0) if level == "port" else \
        len([n for n in layout["pins"] if n.startswith("scan_in")])
    stitched = []
    for chain in range(chains):
        members, miss = trace_chain(layout, masters, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if miss:
            misses.append(miss)
        flops_in = [m for m in members if components[m]["master"].startswith("SDF")]
        hops = [abs(components[a]["x"] - components[b]["x"]) + abs(components[a]["y"] - components[b]["y"])
                for a, b in zip(flops_in, flops_in[1:])]
        mean = sum(hops) / len(hops) if hops else 0.0
        print(f"scan chain {chain}: {len(members)} elements, mean hop {mean:.1f} um")
        if mean > 10.0:
            misses.append(f"scan chain {chain} is not ordered by location (mean hop {mean:.1f} um)")
        stitched += flops_in
    scan = [n for n in flops if components[n]["master"].startswith("SDF")]
    if len(set(stitched)) != len(stitched):
        misses.append("a scan flop stands in two chains")
    if set(scan) - set(stitched):
        missing = sorted(set(scan) - set(stitched))
        misses.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    return report(misses)


def top_floorplan(config, overrides, def_path, layout, masters):
    """The top's own rules: partition columns and rows, the PLL at the south end of the spine with
    its keep-out on M1 to M7 and its direct reference clock, link pins at their partition's height,
    and the supplies around the PLL."""
    values = settings(config, ["TOP_PORT_ROWS", "TOP_CHANNEL_MAX", "TOP_PLL_HALO", "ADDITIONAL_LEFS"], overrides)
    misses = []
    components = layout["components"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(3 * width - 2 * height) > 0.001 * height:
        misses.append(f"die {width:.3f} x {height:.3f} um is not 2:3")

    # partition columns, north to south
    rows = [word.split("/") for word in values.get("TOP_PORT_ROWS", "").split()]
    if not rows or any(len(pair) != 2 or not all(name in components for name in pair) for pair in rows):
        return misses + [f"TOP_PORT_ROWS ({values.get('TOP_PORT_ROWS')}) does not name the partitions in the layout"]
    boxes = {name: box(layout, masters, name) for pair in rows for name in pair}
    for column in (0, 1):
        names = [pair[column] for pair in rows]
        if len({boxes[name][0] for name in names}) != 1:
            misses.append(f"column {' '.join(names)} is not aligned")
        for upper, lower in zip(names, names[1:]):
            channel = boxes[upper][1] - boxes[lower][3]
            if not 0 <= channel <= float(values.get("TOP_CHANNEL_MAX") or 0) + 0.001:
                misses.append(f"channel between {upper} and {lower} is {channel:.3f} um")
    for west, east in rows:
        if boxes[west][1] != boxes[east][1] or boxes[west][2] >= boxes[east][0]:
            misses.append(f"{west} and {east} do not face each other across the spine")
    spine = (boxes[rows[0][0]][2], boxes[rows[0][1]][0])
    print(f"spine {spine[0]:.3f} to {spine[1]:.3f} um ({spine[1] - spine[0]:.3f} wide)")

    # link pins at their partition's height
    for name, pin in layout["pins"].items():
        for pair in rows:
            for part in pair:
                prefix = part[len("u_port_"):]
                prefix = prefix if prefix.startswith("nic") else "lnk_" + prefix
                if name.startswith(prefix + "_") and pin["placed"] and not boxes[part][1] <= pin["y"] <= boxes[part][3]:
                    misses.append(f"pin {name} is not at the height of {part}")

    # the PLL and its keep-out
    plls = [n for n, e in components.items() if e["master"] == "netpll"]
    if len(plls) != 1:
        return misses + [f"{len(plls)} PLL instances"]
    pll = plls[0]
    body = box(layout, masters, pll)
    halo = float(values.get("TOP_PLL_HALO") or 0)
    keepout = [body[0] - halo, max(die[1], body[1] - halo), body[2] + halo, body[3] + halo]
    south = rows[-1]
    if not (boxes[south[0]][2] < keepout[0] and keepout[2] < boxes[south[1]][0]
            and keepout[1] - die[1] <= 1.0 and body[3] < boxes[south[0]][3]):
        misses.append("the PLL and its halo are not at the south end of the spine between the south partitions")
    print(f"channels beside the PLL keep-out {keepout[0] - spine[0]:.3f} and {spine[1] - keepout[2]:.3f} um")

    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pll_pins = lef_pin_shapes([path for path in values.get("ADDITIONAL_LEFS", "").split()], "netpll")
    x0, y0 = components[pll]["x"], components[pll]["y"]
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]:
        rects = []
        for match in re.finditer(rf"- LAYER {layer} RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            rect = clipped([float(v) / units for v in match.groups()], keepout)
            if rect:
                rects.append(rect)
        opening = sum(((shape[2] - shape[0]) + 1.0) * halo * 2 for pin, shape_layer, shape in pll_pins
                      if shape_layer == layer and pin not in ("VDDA", "VSS"))
        uncovered = area(keepout) - union_area(rects)
        if uncovered > opening + 0.001:
            misses.append(f"{layer}: {uncovered:.2f} um2 of the PLL keep-out is open to routing, "
                          f"{opening:.2f} allowed for the PLL's own pins")

    # reference clock: one net from the south pin to REFCLK, with no buffer, routed later
    ref = layout["nets"].get("ref_clk", [])
    refclk = [shape for pin, _, shape in pll_pins if pin == "REFCLK"]
    ref_pin = layout["pins"].get("ref_clk", {})
    if sorted(ref) != sorted([("PIN", "ref_clk"), (pll, "REFCLK")]):
        misses.append(f"ref_clk joins {ref}, not only its pin and {pll}/REFCLK")
    elif not refclk or not ref_pin.get("placed") or abs(ref_pin["y"] - die[1]) > PIN_REACH \
            or abs(ref_pin["x"] - (x0 + (refclk[0][0] + refclk[0][2]) / 2)) > 0.01:
        misses.append("ref_clk is not on the south edge straight below REFCLK")

    # supplies: M8 and M9 for both rails, VDD off the keep-out, VDDA on the PLL and a pin
    for net in ("VDD", "VSS", "VDDA"):
        match = re.search(rf"^    - {net} \(.*?;", text[text.find("SPECIALNETS"):], re.M | re.S)
        if not match:
            misses.append(f"no supply net {net}")
            continue
        segments = re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) [^()]*\( (\S+) (\S+) [^()]*\)(?: \( (\S+) (\S+) [^()]*\))?",
                              match.group(0))
        layers = {segment[0] for segment in segments}
        if net != "VDDA" and not {"M7", "M8", "M9"} <= layers:
            misses.append(f"{net} has no straps on {' and '.join(sorted({'M7', 'M8', 'M9'} - layers))}")
        if net == "VDD":
            # a special wire ends at its points, and a via stands on one
            for layer, wide, x1, y1, x2, y2 in segments:
                half = float(wide) / units / 2
                xa, ya = float(x1) / units, float(y1) / units
                xb = float(x2 if x2 != "*" else x1) / units if x2 else xa
                yb = float(y2 if y2 != "*" else y1) / units if y2 else ya
                wide_x = half if xa == xb else 0.0
                wide_y = half if ya == yb else 0.0
                if clipped([min(xa, xb) - wide_x, min(ya, yb) - wide_y, max(xa, xb) + wide_x, max(ya, yb) + wide_y],
                           keepout) or (keepout[0] < xa < keepout[2] and keepout[1] < ya < keepout[3]):
                    misses.append(f"VDD on {layer} reaches into the PLL keep-out at {xa:.3f} {ya:.3f}")
                    break
        joins_pll = f"( {pll} VDDA )" in match.group(0) or "( * VDDA )" in match.group(0)
        if net == "VDDA" and not (joins_pll and "VDDA" in layout["pins"]):
            misses.append("VDDA does not join the PLL and a pin of the design")
    return misses


def lef_pin_shapes(paths, macro):
    """(pin, layer, rect) of each pin shape of one macro."""
    shapes = []
    for path in paths:
        with open(path) as handle:
            name = pin = layer = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name == macro and words[0] == "PIN":
                    pin = words[1]
                elif name == macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name == macro and pin and words[0] == "RECT":
                    shapes.append((pin, layer, [float(v) for v in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return shapes


def clipped(rect, area_rect):
    low_x, low_y = max(rect[0], area_rect[0]), max(rect[1], area_rect[1])
    high_x, high_y = min(rect[2], area_rect[2]), min(rect[3], area_rect[3])
    return [low_x, low_y, high_x, high_y] if low_x < high_x and low_y < high_y else None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def union_area(rects):
    """Area covered by rectangles, by slabs between their x edges."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        covered, top = 0.0, None
        for low, high in sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right):
            if top is None or low > top:
                covered, top = covered + high - low, high
            elif high > top:
                covered, top = covered + high - top, high
        total += covered * (right - left)
    return total


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def report(misses):
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan and scan targets: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
