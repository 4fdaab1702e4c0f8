#!/usr/bin/env python3
"""Reference model of the router as seen at its ports and registers.

Run "python3 model/rtr_model.py cases tests/cases" to write the case files that
the testbench reads.
"""

import argparse
import os
import random
import re
import sys

NUM_PORTS = 8


def configured_vcs(default=8):
    """NUM_VC as set in the RTL package, else the specification's default."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rtr_pkg.sv")
    try:
        text = open(path).read()
    except OSError:
        return default
    match = re.search(r"localparam\s+int\s+NUM_VC\s*=\s*(\d+)", text)
    return int(match.group(1)) if match else default


NUM_VC = configured_vcs()
VC_CLASS = NUM_VC // 2
DEPTH = 128
ALLOW = DEPTH // NUM_VC
AGE_MAX = 0xFFFF
ZERO_LOAD_LATENCY = 7

XP, XN, YP, YN, ZP, ZN, NIC0, NIC1 = range(8)
PORT_NAMES = ["xp", "xn", "yp", "yn", "zp", "zn", "nic0", "nic1"]


def port_dimension(port):
    if port >= NIC0:
        return None
    return port // 2


def vc_class(vc):
    return 1 if vc >= VC_CLASS else 0


def class_vcs(cls):
    return list(range(cls * VC_CLASS, (cls + 1) * VC_CLASS))


def in_range(dest, ring):
    return all(t < k for t, k in zip(dest, ring))


def allowed_classes(in_port, in_vc, out, dest, node, ring):
    """Classes of output VC that a head may take at output out, as a set."""
    if out >= NIC0:
        return {0, 1}
    dim = out // 2
    plus = out % 2 == 0
    own = node[dim]
    target = dest[dim]
    size = ring[dim]
    same = in_port == 2 * dim + (1 if plus else 0)
    after_wrap = same and ((plus and own == 0) or (not plus and own == size - 1))
    this_crosses = (plus and own == size - 1) or (not plus and own == 0)
    route_crosses = (plus and target < own) or (not plus and target > own)
    later_crosses = route_crosses and not this_crosses
    if same and (vc_class(in_vc) == 1 or after_wrap):
        return {1}
    if later_crosses:
        return {0}
    return {0, 1}


def class_bits(allowed):
    """The request's class field, {class 1 allowed, class 0 allowed}."""
    return sum(1 << cls for cls in allowed)


def route(in_port, in_vc, dest, nic, node, ring):
    """Return (output port, allowed classes), or None for a discarded head."""
    if not in_range(dest, ring):
        return None

    out = NIC1 if nic else NIC0
    for dim in range(3):
        if dest[dim] == node[dim]:
            continue
        delta = (dest[dim] - node[dim]) % ring[dim]
        out = 2 * dim + (0 if 2 * delta <= ring[dim] else 1)
        break
    return out, allowed_classes(in_port, in_vc, out, dest, node, ring)


def age_out(age_in, t_in, t_out):
    return min(AGE_MAX, age_in + (t_out - t_in) + 1)


def packet_age(age_in, t_in, t):
    return min(AGE_MAX, age_in + (t - t_in))


def head_fields(dest, nic, age):
    x, y, z = dest
    return x | (y << 6) | (z << 12) | (int(nic) << 18) | ((age & AGE_MAX) << 19)


class PerVcOrder:
    """Delivery order per (input port, input VC): packets leave in arrival order."""

    def __init__(self):
        self.pending = {}

    def accept(self, in_port, in_vc, tag):
        self.pending.setdefault((in_port, in_vc), []).append(tag)

    def deliver(self, in_port, in_vc, tag):
        queue = self.pending.get((in_port, in_vc), [])
        if not queue or queue[0] != tag:
            raise ValueError(f"packet {tag} of port {in_port} VC {in_vc} out of order")
        queue.pop(0)

    def outstanding(self):
        return sum(len(queue) for queue in self.pending.values())


# register map

RO, RW, COUNTER, STATUS, UNMAPPED = range(5)

ID_VALUE = NUM_VC | (NUM_PORTS << 8) | (0x0001 << 16)


def register_map():
    regs = {
        0x000: ("ID", RO, ID_VALUE, 0),
        0x004: ("NODE", RW, 0x000000, 0x3F3F3F),
        0x008: ("RING", RW, 0x010101, 0x3F3F3F),
        0x00C: ("STATUS", STATUS, 0x2, 0),
        0x010: ("STARVE_HI", RW, 0x3FF, 0x3FF),
        0x014: ("STARVE_LO", RW, 0x000, 0x3FF),
        0x018: ("STARVE_CYCLES", RW, 0xFFFF, 0xFFFF),
        0x01C: ("STARVE_SHARE", RW, 0x0, 0xF),
        0x020: ("STARVE_SUM", STATUS, 0x0, 0),
    }
    for port in range(NUM_PORTS):
        base = 0x100 + 0x10 * port
        regs[base + 0x0] = (f"OCC{port}", STATUS, 0, 0)
        regs[base + 0x4] = (f"CORR{port}", COUNTER, 0, 0)
        regs[base + 0x8] = (f"UNCORR{port}", COUNTER, 0, 0)
        regs[base + 0xC] = (f"DISCARD{port}", COUNTER, 0, 0)
    return regs


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Registers:
    """AXI register file: RW fields, the config-written status bit and the counters."""

    def __init__(self):
        self.map = register_map()
        self.axi_reset()
        self.counters = {}
        self.core_reset()

    def axi_reset(self):
        self.values = {addr: reset for addr, (_, kind, reset, _) in self.map.items() if kind == RW}
        self.config_written = False

    def core_reset(self):
        for addr, (_, kind, _, _) in self.map.items():
            if kind == COUNTER:
                self.counters[addr] = 0
        self.node = self.field_triple(0x004)
        self.ring = self.field_triple(0x008)

    def field_triple(self, addr):
        value = self.values[addr]
        return (value & 0x3F, value >> 8 & 0x3F, value >> 16 & 0x3F)

    def write(self, addr, data, strobe=0xF):
        entry = self.map.get(addr)
        if entry is None:
            return
        _, kind, _, mask = entry
        if kind == RW:
            keep = strobe_mask(strobe) & mask
            self.values[addr] = (self.values[addr] & ~keep) | (data & keep)
            if addr in (0x004, 0x008) and strobe:
                self.config_written = True
        elif kind == COUNTER and strobe:
            self.counters[addr] = 0

    def count(self, addr):
        self.counters[addr] = min(0xFFFF, self.counters[addr] + 1)

    def read(self, addr):
        entry = self.map.get(addr)
        if entry is None:
            return 0
        _, kind, reset, _ = entry
        if kind == RO:
            return reset
        if kind == RW:
            return self.values[addr]
        if kind == COUNTER:
            return self.counters[addr]
        if addr == 0x00C:
            return int(self.config_written)
        return 0


# case files

ROUTING_CONFIGS = [
    ((0, 0, 0), (1, 1, 1)),
    ((0, 0, 0), (2, 2, 2)),
    ((1, 1, 1), (2, 3, 4)),
    ((3, 2, 5), (8, 4, 6)),
    ((0, 7, 3), (8, 8, 8)),
    ((7, 0, 4), (8, 8, 8)),
    ((4, 4, 4), (8, 8, 8)),
    ((0, 31, 62), (63, 32, 63)),
    ((62, 0, 31), (63, 63, 63)),
    ((2, 5, 0), (5, 7, 3)),
]


def routing_cases(seed=1, per_config=40):
    rng = random.Random(seed)
    cases = []
    for node, ring in ROUTING_CONFIGS:
        picks = []
        for dim in range(3):
            for target in {0, ring[dim] - 1, (node[dim] + ring[dim] // 2) % ring[dim],
                           (node[dim] + 1) % ring[dim], (node[dim] - 1) % ring[dim]}:
                dest = list(node)
                dest[dim] = target
                picks.append(tuple(dest))
        picks.append(tuple(node))
        picks.append((ring[0], node[1], node[2]))
        picks.append((node[0], node[1], ring[2] + 1 if ring[2] < 63 else 63))
        while len(picks) < per_config:
            if rng.random() < 0.1:
                picks.append(tuple(rng.randrange(0, 64) for _ in range(3)))
            else:
                picks.append(tuple(rng.randrange(0, k) for k in ring))
        for dest in picks[:per_config]:
            in_port = rng.randrange(NUM_PORTS)
            in_vc = rng.randrange(NUM_VC)
            # about a third of the heads go straight on in their ring, where the input VC's class counts
            ahead = route(in_port, in_vc, dest, 0, node, ring)
            if ahead is not None and ahead[0] < NIC0 and rng.random() < 0.35:
                in_port = ahead[0] ^ 1
            nic = rng.randrange(2)
            age = rng.choice([0, 1, 40, 1000, AGE_MAX - 9, AGE_MAX - 8, AGE_MAX - 3, AGE_MAX,
                              rng.randrange(AGE_MAX + 1)])
            result = route(in_port, in_vc, dest, nic, node, ring)
            cases.append((node, ring, in_port, in_vc, dest, nic, age, result))
    return cases


def encode_routing_case(case):
    node, ring, in_port, in_vc, dest, nic, age, result = case
    word = 0
    for index, value in enumerate(list(node) + list(ring)):
        word |= value << (6 * index)
    word |= in_port << 36
    word |= in_vc << 39
    for index, value in enumerate(dest):
        word |= value << (42 + 6 * index)
    word |= nic << 60
    word |= age << 64
    if result is None:
        word |= 1 << 101
    else:
        out, allowed = result
        word |= age_out(age, 0, ZERO_LOAD_LATENCY) << 80
        word |= out << 96
        word |= class_bits(allowed) << 99
    return word


def encode_register_case(addr, kind, reset, mask):
    return addr | kind << 12 | reset << 16 | mask << 48


def write_hex(path, command, words):
    with open(path, "w") as handle:
        handle.write(f"// generated by {command}, do not edit\n")
        for word in words:
            handle.write(f"{word:032x}\n")
        handle.write("f" * 32 + "\n")


def write_cases(directory):
    command = "make cases (python3 model/rtr_model.py cases " + directory + ")"
    os.makedirs(directory, exist_ok=True)
    routing = [encode_routing_case(case) for case in routing_cases()]
    write_hex(os.path.join(directory, "routing.hex"), command, routing)
    registers = [encode_register_case(addr, kind, reset, mask)
                 for addr, (_, kind, reset, mask) in sorted(register_map().items())]
    for addr in (0x024, 0x0FC, 0x180, 0xFFC):
        registers.append(encode_register_case(addr, UNMAPPED, 0, 0))
    write_hex(os.path.join(directory, "registers.hex"), command, registers)
    return len(routing), len(registers)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cases", "route"])
    parser.add_argument("args", nargs="*")
    options = parser.parse_args(argv)
    if options.command == "cases":
        directory = options.args[0] if options.args else "tests/cases"
        count = write_cases(directory)
        print(f"{count[0]} routing cases, {count[1]} register cases in {directory}")
        return 0
    values = [int(value) for value in options.args]
    in_port, in_vc, x, y, z, nic = values[:6]
    node = tuple(values[6:9])
    ring = tuple(values[9:12])
    print(route(in_port, in_vc, (x, y, z), nic, node, ring))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
