"""Directed cases for the packet reference model"""

import sys

from ramie_model import (
    BAD_HEC, ERROR, MISMATCH, NO_ROOM, OK, TOO_LONG, TOP_HOP, UNCONFIGURED, UNMAPPED_CREDIT,
    UNSUPPORTED, RamieModel, crc8, make_header, packet_beats,
)

UP, PCIE, DN1, USB3, DN2, DP1, DN3, DP2 = range(8)


def entry(egress, egress_hopid, slot, priority=0, weight=1, valid=1):
    return (valid << 31 | egress << 22 | egress_hopid << 16 | slot << 11
            | priority << 8 | weight)


def hop_of(adapter):
    return 3 - adapter // 2


def table_address(adapter, hopid):
    return (0x1000 if adapter % 2 else 0x0000) + hopid


def map_address(adapter, hopid):
    return (0x3000 if adapter % 2 else 0x2000) + hopid


def counter(model, adapter, number):
    base = 0x5000 if adapter % 2 else 0x4000
    status, value = model.ring_read(hop_of(adapter), base + number)
    assert status == OK
    return value


def configure_path(model, ingress, hopid, egress, egress_hopid, slot, credits):
    assert model.ring_write(hop_of(ingress), table_address(ingress, hopid),
                            entry(egress, egress_hopid, slot)) == OK
    assert model.ring_write(hop_of(egress), map_address(egress, egress_hopid),
                            1 << 31 | ingress << 8 | slot) == OK
    assert model.ring_write(TOP_HOP, ingress << 5 | slot, credits) == OK


def packet(hopid, length, payload_seed=1, beats=None):
    count = packet_beats(length) if beats is None else beats
    return [make_header(hopid, length)] + [payload_seed << 8 | k for k in range(1, count)]


def test_hec_matches_the_specification_headers():
    assert make_header(0, 0) == 0x0000_0000
    assert make_header(5, 64) == 0x00A4_004C
    assert make_header(12, 256) == 0x0190_008A
    assert make_header(63, 1) == 0x07E0_1025
    assert crc8(0x000001) == 0x07


def test_forward_rewrites_the_header():
    model = RamieModel()
    configure_path(model, UP, 5, DP1, 9, slot=2, credits=4)
    beats = packet(5, 64)
    assert model.rx_packet(UP, beats) == "accepted"
    assert model.run() == 1

    sent = model.sent[0]
    assert (sent.egress, sent.egress_hopid) == (DP1, 9)
    assert sent.beats[0] == make_header(9, 64)
    assert sent.beats[1:] == beats[1:]
    assert model.rx_credit_returns == [(UP, 5)]


def test_drops_count_and_return_credits_by_cause():
    model = RamieModel()
    configure_path(model, PCIE, 7, DN2, 3, slot=0, credits=0)

    bad_hec = packet(7, 16)
    bad_hec[0] ^= 1
    assert model.rx_packet(PCIE, bad_hec) == "bad HEC"
    assert model.rx_packet(PCIE, packet(64, 16)) == "unsupported HopID"
    assert model.rx_packet(PCIE, packet(8, 16)) == "unconfigured HopID"
    assert model.rx_packet(PCIE, packet(7, 300, beats=3)) == "length over 256"
    assert model.rx_credit_returns == [(PCIE, 8), (PCIE, 7)]

    # fill the 128 blocks with 25 full packets, then overflow by one
    for _ in range(25):
        assert model.rx_packet(PCIE, packet(7, 256)) == "accepted"
    assert counter(model, PCIE, 7) == 3
    assert model.rx_packet(PCIE, packet(7, 208)) == "no room"
    assert model.rx_credit_returns[-1] == (PCIE, 7)

    for cause in (BAD_HEC, UNSUPPORTED, UNCONFIGURED, TOO_LONG, NO_ROOM):
        assert counter(model, PCIE, cause) == 1
    assert counter(model, PCIE, MISMATCH) == 0


def test_framing_pads_and_cuts_to_the_declared_length():
    model = RamieModel()
    configure_path(model, DN1, 1, UP, 1, slot=0, credits=8)

    short = packet(1, 48, beats=2)
    long = packet(1, 16, beats=5)
    assert model.rx_packet(DN1, short) == "accepted"
    assert model.rx_packet(DN1, long) == "accepted"
    model.run()

    padded, cut = model.sent
    assert padded.beats[1:] == [short[1], 0, 0]
    assert len(cut.beats) == 2 and cut.beats[1] == long[1]
    assert counter(model, DN1, MISMATCH) == 2


def test_order_holds_on_each_path():
    model = RamieModel()
    configure_path(model, UP, 10, DP2, 20, slot=0, credits=1)
    configure_path(model, DN3, 11, DP2, 21, slot=4, credits=3)
    for seed in range(1, 6):
        model.rx_packet(UP, packet(10, 16, payload_seed=seed))
        model.rx_packet(DN3, packet(11, 16, payload_seed=seed))

    # send with one credit on the first path, then return credits one by one
    model.run()
    for _ in range(8):
        model.tx_credit(DP2, 20)
        model.tx_credit(DP2, 21)
        model.run()

    for ingress in (UP, DN3):
        seeds = [s.beats[1] >> 8 for s in model.sent if s.ingress == ingress]
        assert seeds == [1, 2, 3, 4, 5]


def test_egress_credits_gate_sending_and_saturate():
    model = RamieModel()
    configure_path(model, USB3, 2, DN1, 6, slot=1, credits=0)
    model.rx_packet(USB3, packet(2, 0))
    assert model.run() == 0

    assert model.tx_credit(DN1, 6)
    assert model.run() == 1
    assert model.ring_read(TOP_HOP, USB3 << 5 | 1) == (OK, 0)

    for _ in range(70):
        model.tx_credit(DN1, 6)
    assert model.ring_read(TOP_HOP, USB3 << 5 | 1) == (OK, 63)

    # a return from the wrong egress and an unmapped one are counted
    assert model.ring_write(hop_of(DN2), map_address(DN2, 6), 1 << 31 | USB3 << 8 | 1) == OK
    assert not model.tx_credit(DN2, 6)
    assert model.ring_read(TOP_HOP, 0x300) == (OK, 1)
    assert not model.tx_credit(DN1, 7)
    assert counter(model, DN1, UNMAPPED_CREDIT) == 1


def test_credit_counter_ring_write_loads():
    model = RamieModel()
    configure_path(model, UP, 3, PCIE, 3, slot=5, credits=63)
    assert model.ring_write(TOP_HOP, UP << 5 | 5, 0x47) == OK
    assert model.ring_read(TOP_HOP, UP << 5 | 5) == (OK, 7)
    assert model.ring_write(TOP_HOP, UP << 5 | 16, 1) == ERROR


def test_table_write_refuses_early_slot_reuse():
    model = RamieModel()
    hop = hop_of(DN2)
    assert model.ring_write(hop, table_address(DN2, 1), entry(UP, 1, slot=3)) == OK

    # another valid entry owns the slot, or the slot is out of range
    assert model.ring_write(hop, table_address(DN2, 2), entry(UP, 2, slot=3)) == ERROR
    assert model.ring_write(hop, table_address(DN2, 2), entry(UP, 2, slot=16)) == ERROR

    # queued packets hold the slot even after the entry is invalidated
    model.rx_packet(DN2, packet(1, 32))
    assert model.ring_write(hop, table_address(DN2, 1), entry(UP, 1, slot=4)) == ERROR
    assert model.ring_write(hop, table_address(DN2, 1), entry(UP, 1, slot=3, valid=0)) == OK
    assert model.ring_write(hop, table_address(DN2, 2), entry(UP, 2, slot=3)) == ERROR
    assert model.ring_read(hop, 0x4100 + 3) == (OK, 1 << 16 | 1 << 8 | 1)

    # the queued packet returns its credit to the old owner
    model.ring_write(hop, map_address(UP, 1), 1 << 31 | DN2 << 8 | 3)
    model.ring_write(TOP_HOP, DN2 << 5 | 3, 1)
    assert model.run() == 1
    assert model.rx_credit_returns == [(DN2, 1)]
    assert model.ring_write(hop, table_address(DN2, 2), entry(UP, 2, slot=3)) == OK


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {name} {error}")
    print(f"{len(tests) - failed} of {len(tests)} reference model cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
