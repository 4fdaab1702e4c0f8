import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import rtr_model as m


def test_dimension_order_and_ejection():
    node, ring = (3, 3, 3), (8, 8, 8)
    assert m.route(m.NIC0, 0, (4, 0, 0), 0, node, ring)[0] == m.XP
    assert m.route(m.NIC0, 0, (3, 4, 0), 0, node, ring)[0] == m.YP
    assert m.route(m.NIC0, 0, (3, 3, 2), 0, node, ring)[0] == m.ZN
    assert m.route(m.XN, 5, (3, 3, 3), 1, node, ring)[0] == m.NIC1
    assert m.route(m.XN, 5, (3, 3, 3), 0, node, ring)[0] == m.NIC0


def test_shorter_direction_ties_to_plus():
    ring = (8, 1, 1)
    assert m.route(m.NIC0, 0, (4, 0, 0), 0, (0, 0, 0), ring)[0] == m.XP
    assert m.route(m.NIC0, 0, (5, 0, 0), 0, (0, 0, 0), ring)[0] == m.XN
    ring = (7, 1, 1)
    assert m.route(m.NIC0, 0, (3, 0, 0), 0, (0, 0, 0), ring)[0] == m.XP
    assert m.route(m.NIC0, 0, (4, 0, 0), 0, (0, 0, 0), ring)[0] == m.XN


# class rule, one test per branch

def test_ejection_takes_either_class():
    node, ring = (3, 3, 3), (8, 8, 8)
    assert m.route(m.XN, m.NUM_VC - 1, (3, 3, 3), 1, node, ring) == (m.NIC1, {0, 1})
    assert m.route(m.ZP, 0, (3, 3, 3), 0, node, ring) == (m.NIC0, {0, 1})
    assert m.route(m.NIC0, 0, (0, 0, 0), 0, (0, 0, 0), (1, 1, 1)) == (m.NIC0, {0, 1})


def test_class_one_kept_going_straight_on():
    ring = (8, 8, 8)
    top = m.VC_CLASS
    # X- input to X+ output, and Y+ input to Y- output, continue in the ring
    assert m.route(m.XN, top, (3, 0, 0), 0, (1, 0, 0), ring) == (m.XP, {1})
    assert m.route(m.YP, m.NUM_VC - 1, (0, 2, 0), 0, (0, 5, 0), ring) == (m.YN, {1})
    # on the crossing hop as well
    assert m.route(m.XN, top, (1, 0, 0), 0, (7, 0, 0), ring) == (m.XP, {1})
    # a class-1 head turning back on its own dimension is not in the ring
    assert m.route(m.XP, top, (3, 0, 0), 0, (1, 0, 0), ring) == (m.XP, {0, 1})
    assert m.route(m.XP, top, (6, 0, 0), 0, (5, 0, 0), ring) == (m.XP, {0, 1})
    # a turn from another dimension does not keep the class
    assert m.route(m.XN, top, (1, 3, 0), 0, (1, 0, 0), ring) == (m.YP, {0, 1})


def test_class_one_after_wrap():
    ring = (8, 8, 8)
    # plus at c = 0 and minus at c = k-1, coming in straight on a class-0 VC
    assert m.route(m.XN, 0, (2, 0, 0), 0, (0, 0, 0), ring) == (m.XP, {1})
    assert m.route(m.ZP, m.VC_CLASS - 1, (0, 0, 5), 0, (0, 0, 7), ring) == (m.ZN, {1})
    # entering the ring at the same node is not after the wrap link
    assert m.route(m.NIC0, 0, (2, 0, 0), 0, (0, 0, 0), ring) == (m.XP, {0, 1})
    assert m.route(m.YP, 0, (0, 0, 5), 0, (0, 0, 7), ring) == (m.ZN, {0, 1})


def test_class_zero_while_crossing_later():
    ring = (8, 8, 8)
    # plus with t < c and minus with t > c, the wrap link not on this hop
    assert m.route(m.XN, 0, (1, 0, 0), 0, (6, 0, 0), ring) == (m.XP, {0})
    assert m.route(m.NIC1, 0, (0, 7, 0), 0, (0, 2, 0), ring) == (m.YN, {0})
    # input on the same dimension but not going straight on, on a class-1 VC
    assert m.route(m.XP, m.VC_CLASS, (1, 0, 0), 0, (6, 0, 0), ring) == (m.XP, {0})
    assert m.route(m.YN, m.NUM_VC - 1, (0, 7, 0), 0, (0, 2, 0), ring) == (m.YN, {0})


def test_either_class_on_the_crossing_hop():
    ring = (8, 8, 8)
    # turning into the ring at c = k-1 (plus) and at c = 0 (minus)
    assert m.route(m.XP, 0, (0, 1, 0), 0, (0, 7, 0), ring) == (m.YP, {0, 1})
    assert m.route(m.NIC0, 0, (6, 0, 0), 0, (0, 0, 0), ring) == (m.XN, {0, 1})
    # straight on over the wrap link from class 0
    assert m.route(m.XN, 0, (1, 0, 0), 0, (7, 0, 0), ring) == (m.XP, {0, 1})


def test_either_class_on_a_route_that_never_crosses():
    ring = (8, 8, 8)
    assert m.route(m.NIC0, 0, (5, 0, 0), 0, (3, 0, 0), ring) == (m.XP, {0, 1})
    assert m.route(m.XP, 0, (3, 3, 1), 0, (3, 3, 3), ring) == (m.ZN, {0, 1})
    assert m.route(m.ZN, m.VC_CLASS - 1, (0, 0, 6), 0, (0, 0, 4), ring) == (m.ZP, {0, 1})


def test_allowed_classes_never_empty():
    ring = (5, 2, 3)
    for x in range(5):
        for y in range(2):
            for z in range(3):
                for in_port in range(m.NUM_PORTS):
                    for in_vc in (0, m.NUM_VC - 1):
                        out, allowed = m.route(in_port, in_vc, (x, y, z), 0, (2, 1, 0), ring)
                        assert allowed in ({0}, {1}, {0, 1})
                        assert 1 <= m.class_bits(allowed) <= 3


def test_out_of_range_is_discarded():
    ring = (4, 4, 4)
    assert m.route(m.NIC0, 0, (4, 0, 0), 0, (0, 0, 0), ring) is None
    assert m.route(m.XP, 0, (0, 0, 63), 0, (0, 0, 0), ring) is None
    assert m.route(m.XP, 0, (0, 0, 0), 0, (0, 0, 0), (1, 1, 1)) == (m.NIC0, {0, 1})


def test_age_update_saturates():
    assert m.age_out(40, 100, 107) == 48
    assert m.age_out(m.AGE_MAX - 8, 0, 7) == m.AGE_MAX
    assert m.age_out(m.AGE_MAX, 0, 7) == m.AGE_MAX
    assert m.packet_age(10, 5, 9) == 14


def test_per_vc_order():
    order = m.PerVcOrder()
    order.accept(0, 1, "a")
    order.accept(0, 1, "b")
    order.accept(2, 1, "c")
    order.deliver(2, 1, "c")
    try:
        order.deliver(0, 1, "b")
        raise AssertionError("overtaking not caught")
    except ValueError:
        pass
    order.deliver(0, 1, "a")
    order.deliver(0, 1, "b")
    assert order.outstanding() == 0


def test_register_map():
    regs = m.Registers()
    assert regs.read(0x000) == 0x00010800 | m.NUM_VC
    assert regs.read(0x008) == 0x010101
    assert regs.read(0x00C) & 1 == 0
    regs.write(0x008, 0x00080408, 0x1)
    assert regs.read(0x008) == 0x010108
    assert regs.read(0x00C) & 1 == 1
    regs.write(0x018, 0xFFFF1234, 0x3)
    assert regs.read(0x018) == 0x1234
    regs.write(0x024, 0xFFFFFFFF)
    assert regs.read(0x024) == 0
    regs.count(0x104)
    regs.count(0x104)
    assert regs.read(0x104) == 2
    regs.write(0x104, 0, 0x8)
    assert regs.read(0x104) == 0
    regs.axi_reset()
    assert regs.read(0x008) == 0x010101 and regs.read(0x00C) & 1 == 0


def test_configuration_sampled_at_core_reset():
    regs = m.Registers()
    regs.write(0x004, 0x030201)
    regs.write(0x008, 0x080808)
    assert regs.node == (0, 0, 0)
    regs.core_reset()
    assert regs.node == (1, 2, 3) and regs.ring == (8, 8, 8)
    regs.axi_reset()
    assert regs.ring == (8, 8, 8)
    regs.core_reset()
    assert regs.ring == (1, 1, 1)


def test_case_encoding(tmp_path):
    count = m.write_cases(str(tmp_path))
    assert count[0] == len(m.ROUTING_CONFIGS) * 40
    lines = (tmp_path / "routing.hex").read_text().splitlines()
    assert lines[0].startswith("// generated by")
    word = int(lines[1], 16)
    node = tuple(word >> (6 * i) & 0x3F for i in range(3))
    ring = tuple(word >> (18 + 6 * i) & 0x3F for i in range(3))
    assert (node, ring) == m.ROUTING_CONFIGS[0]
    words = [int(line, 16) for line in lines[1:-1]]
    discards = sum(word >> 101 & 1 for word in words)
    assert 0 < discards < count[0]
    fields = {word >> 99 & 3 for word in words if not word >> 101 & 1}
    assert fields == {1, 2, 3}


def test_stored_cases_are_current(tmp_path):
    here = os.path.join(os.path.dirname(__file__), "cases")
    m.write_cases(str(tmp_path))
    for name in ("routing.hex", "registers.hex"):
        stored = open(os.path.join(here, name)).read().splitlines()[1:]
        fresh = (tmp_path / name).read_text().splitlines()[1:]
        assert stored == fresh, name
