"""Checks of the reference model against worked examples of the interface specification."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import bonobo_model as model  # noqa: E402


# Stimulus helpers

def sample_value(carrier, position):
    i = (position * 2531 + carrier * 7919) % 65536 - 32768
    q = (position * 4099 + carrier * 104729 + 12345) % 65536 - 32768
    if position % 97 == 5:
        i, q = 32767, -32768
    return i, q


def control_payload(group):
    return group.to_bytes(2, "big") + bytes(range(0xA0, 0xAE))


def build_groups(count, addresses, seed=1, control_groups=(), placement=None, skip=()):
    """Groups 0..count-1 with five sample messages per carrier in shuffled slots."""
    rng = random.Random(seed)
    groups = []
    for g in range(count):
        messages = []
        for c, address in enumerate(addresses):
            for m in range(5):
                if (g, c, m) in skip:
                    messages.append(model.empty_message())
                    continue
                samples = [sample_value(c, model.sample_position(g, m, k)) for k in range(4)]
                messages.append(model.sample_message(address, m, samples))
        if g in control_groups:
            timing = g % 2 == 1
            msg_type = model.TYPE_TIMING if timing else model.TYPE_CONTROL
            messages.append(model.pack_header(0x155, msg_type, g % 64) + control_payload(g))
        else:
            messages.append(model.empty_message())
        if placement is not None:
            messages = placement(g, messages)
        else:
            rng.shuffle(messages)
        groups.append((g % model.GROUPS_PER_FRAME, messages))
    return groups


ADDRESSES = [0x101, 0x202, 0x303, 0x404]


def mapped_registers(dl_offset=40, ul_offset=40, cw_pointer=0):
    regs = model.RegisterFile()
    for c, address in enumerate(ADDRESSES):
        regs.write(0x20 + c, model.map_word(True, c, address))
    regs.write(0x04, dl_offset)
    regs.write(0x05, ul_offset)
    regs.write(0x06, cw_pointer)
    regs.write(0x09, 0x0ABC)
    for c in range(4):
        regs.write(0x0A + c, 0x0100 + c)
    assert regs.read(0x11) == 0
    return regs


# Formats

def test_record_capacity_table():
    table = {64: (192, 11, 1650), 48: (128, 7, 1050), 32: (64, 3, 450), 21: (20, 1, 150), 20: (16, 0, 0)}
    for pe, (vendor_bytes, records, per_frame) in table.items():
        assert model.vendor_bytes_per_hyperframe(pe) == vendor_bytes
        assert model.records_per_hyperframe(pe) == records
        assert model.records_per_hyperframe(pe) * model.HF_PER_FRAME == per_frame
    assert model.effective_pointer(0) == 64


def test_rounding_and_expansion():
    assert model.round_to_15(32767) == 16383
    assert model.round_to_15(32766) == 16383
    assert model.round_to_15(-32768) == -16384
    assert model.round_to_15(1) == 1
    assert model.round_to_15(-1) == 0
    assert model.round_to_15(-2) == -1
    assert model.round_to_15(-3) == -1
    assert model.expand_to_16(16383) == 32766
    assert model.expand_to_16(-16384) == -32768
    with pytest.raises(ValueError):
        model.round_to_15(32768)


def test_positions():
    assert model.sample_position(0, 0, 0) == 0
    assert model.sample_position(1919, 4, 3) == 38399
    position = model.sample_position(12, 4, 3)
    assert position == 259
    assert divmod(position, model.BF_PER_HF) == (1, 3)


def test_header_and_payload():
    header = model.pack_header(0x1ABC, model.TYPE_TIMING, 0x2A)
    assert model.unpack_header(header) == (0x1ABC, model.TYPE_TIMING, 0x2A)
    assert header == bytes([0xD5, 0xE3, 0xAA])
    payload = model.sample_payload([(0x1234, -2), (32767, -32768), (0, 1), (-1, 0)])
    assert payload[:4] == bytes([0x12, 0x34, 0xFF, 0xFE])
    assert model.payload_samples(payload)[1] == (32767, -32768)


def test_iq_field_layout():
    samples = [(0x7FFF & 0x1234, 0x0001), (0, 0), (0, 0), (0, -1)]
    samples = [(model.to_signed(i, 15), q) for i, q in samples]
    data = model.pack_iq(samples)
    field_bits = int.from_bytes(data, "big")
    assert field_bits >> 105 == 0x1234
    assert field_bits >> 90 & 0x7FFF == 1
    assert field_bits & 0x7FFF == 0x7FFF
    assert model.unpack_iq(data) == samples


def test_control_word_table():
    regs = model.RegisterFile()
    regs.write(0x08, 0x0005)
    regs.write(0x06, 48)
    hfn, bfn = 149, 0xABC
    assert model.control_word(0, hfn, bfn, regs) == (model.K28_5, True)
    assert model.control_word(64, hfn, bfn, regs) == (149, False)
    assert model.control_word(128, hfn, bfn, regs) == (0xBC, False)
    assert model.control_word(192, hfn, bfn, regs) == (0x0A, False)
    assert model.control_word(1, hfn, bfn, regs) == (0, False)
    assert model.control_word(65, hfn, bfn, regs) == (0, False)
    assert model.control_word(2, hfn, bfn, regs) == (0x01, False)
    assert model.control_word(66, hfn, bfn, regs) == (0x00, False)
    assert model.control_word(130, hfn, bfn, regs) == (0x05, False)
    assert model.control_word(130, hfn, bfn, regs, lof=True) == (0x17, False)
    assert model.control_word(194, hfn, bfn, regs) == (48, False)
    assert model.control_word(3, hfn, bfn, regs, vendor_byte=0x55) == (0, False)
    assert model.control_word(15, hfn, bfn, regs, vendor_byte=0x55) == (0, False)
    assert model.control_word(16, hfn, bfn, regs, vendor_byte=0x55) == (0x55, False)
    assert model.control_word(47, hfn, bfn, regs, vendor_byte=0x55) == (0x55, False)
    assert model.control_word(48, hfn, bfn, regs, vendor_byte=0x55) == (0, False)
    assert model.control_word(255, hfn, bfn, regs, vendor_byte=0x55) == (0, False)


def test_vendor_byte_order_and_records():
    assert model.vendor_index(16, 64) == 0
    assert model.vendor_index(63, 64) == 47
    assert model.vendor_index(80, 64) == 48
    assert model.vendor_index(15, 64) is None
    assert model.vendor_basic_frame(51, 64) == 83
    assert model.record_first_frames(64) == [16, 33, 50, 83, 100, 117, 150, 167, 184, 217, 234]
    assert model.record_first_frames(21) == [16]
    message = model.ControlMessage(True, 0x2A, bytes(range(16)))
    record = model.pack_record(message)
    assert record[0] == 0x80 | 0x40 | 0x2A
    assert model.unpack_record(record) == message
    assert model.pack_record(None) == bytes(17)
    assert model.unpack_record(bytes(17)) is None


# Registers

def test_offsets_rejected_outside_range():
    regs = model.RegisterFile()
    for address, value in ((0x04, 23), (0x04, 237), (0x05, 7), (0x05, 251), (0x06, 19), (0x06, 1)):
        before = regs.read(address)
        regs.write(address, value)
        assert regs.read(address) == before
        assert regs.read(0x11) == 1 << model.IRQ_BITS["CONFIG_REJECT"]
        regs.write(0x11, 0xFFFF)
        assert regs.read(0x11) == 0
    for address, value in ((0x04, 24), (0x04, 236), (0x05, 8), (0x05, 250), (0x06, 20), (0x06, 63), (0x06, 0)):
        regs.write(address, value)
        assert regs.read(address) == value
        assert regs.read(0x11) == 0


def test_register_reset_values_and_access():
    regs = model.RegisterFile()
    assert regs.read(0x00) == 0xB01F
    assert regs.read(0x01) == 0x0003
    assert regs.read(0x02) == 0x00FF
    assert regs.read(0x04) == 40 and regs.read(0x05) == 40
    assert regs.read(0x07) == 0x0001
    assert regs.read(0x12) == 0x0001
    assert regs.read(0x0E) == 0 and regs.read(0x7F) == 0
    regs.write(0x0E, 0x1234)
    assert regs.read(0x0E) == 0
    regs.write(0x00, 0)
    assert regs.read(0x00) == 0xB01F
    regs.write(0x08, 0xFFFF)
    assert regs.read(0x08) == 0x0005
    assert not regs.irq
    regs.event("UNMAPPED")
    assert regs.read(0x15) == 1 and not regs.irq
    regs.event("DL_CW_DROP")
    assert regs.irq


def test_same_cycle_rules():
    regs = model.RegisterFile()
    regs.event("MALFORMED", 3)
    regs.step(write=(0x1B, 0), events=["MALFORMED"])
    assert regs.read(0x1B) == 0
    regs.step(write=(0x11, 1 << model.IRQ_BITS["MALFORMED"]), events=["MALFORMED"])
    assert regs.read(0x11) >> model.IRQ_BITS["MALFORMED"] & 1
    regs.values["UNMAPPED_COUNT"] = 0xFFFF
    regs.event("UNMAPPED")
    assert regs.read(0x15) == 0xFFFF


def test_address_map_lowest_entry_wins():
    regs = model.RegisterFile()
    regs.write(0x25, model.map_word(True, 2, 0x77))
    regs.write(0x23, model.map_word(True, 1, 0x77))
    regs.write(0x21, model.map_word(False, 3, 0x77))
    assert regs.lookup(0x77) == 1
    assert regs.lookup(0x78) is None


def test_spi_frames():
    regs = model.RegisterFile()
    model.spi_transaction(regs, model.spi_bits(False, 0x04, 100))
    assert regs.read(0x04) == 100
    miso = model.spi_transaction(regs, model.spi_bits(True, 0x00))
    assert miso[:8] == [0] * 8
    assert int("".join(map(str, miso[8:])), 2) == 0xB01F
    model.spi_transaction(regs, model.spi_bits(False, 0x04, 50)[:23])
    assert regs.read(0x04) == 100


def test_offset_budget():
    margins = model.offset_margins()
    assert all(value > 0 for value in margins.values())
    assert model.offset_margins(dl_pipeline_cycles=78, ul_pipeline_cycles=51)["dl_low"] >= 0
    assert model.offset_margins(dl_pipeline_cycles=78, ul_pipeline_cycles=51)["ul_low"] >= 0
    assert model.offset_margins(dl_pipeline_cycles=79)["dl_low"] < 0
    assert model.offset_margins(ul_pipeline_cycles=52)["ul_low"] < 0
    assert model.offset_margins(dl_range=(24, 237))["dl_high"] < 0
    assert model.offset_margins(ul_range=(8, 253))["ul_high"] < 0


# Control-message queue

def test_drops_at_12_8_per_hyperframe():
    every_group = [1] * 64
    early, late, used = model.downlink_queue_pattern(every_group, 0, 40, periods=20)
    assert late == 9 * 10
    assert early + late + used + 4 >= 64 * 20 >= early + late + used


def test_no_drops_at_11_per_hyperframe_evenly_spread():
    pattern = model.even_pattern(55, 64)
    assert sum(pattern) == 55
    for dl_offset in range(24, 44):
        for rotation in range(64):
            assert model.downlink_queue_pattern(pattern, rotation, dl_offset, periods=12)[:2] == (0, 0)


def test_queue_of_three_is_the_least_that_passes():
    pattern = model.even_pattern(55, 64)
    phases = [(d, r) for d in range(24, 44) for r in range(64)]
    assert all(sum(model.downlink_queue_pattern(pattern, r, d, depth=3, periods=12)[:2]) == 0 for d, r in phases)
    assert any(sum(model.downlink_queue_pattern(pattern, r, d, depth=2, periods=12)[:2]) > 0 for d, r in phases)


# RP3 receiver

def test_rp3_alignment_and_line_errors():
    groups = build_groups(6, ADDRESSES)
    stream = [(0x00, False), (0x33, True)] + model.rp3_stream(groups)
    receiver = model.Rp3Receiver()
    for value, k in stream:
        receiver.push(value, k)
    assert receiver.aligned
    assert [g for _, g in receiver.group_starts] == list(range(6))
    assert len(receiver.messages) == 6 * 21
    assert receiver.events == ["RP3_RX_LINE_ERROR"]

    broken = model.rp3_stream(groups)
    broken[1 + 19 * 3 + 5] = (model.K28_5, True)
    for g in range(1, 5):
        broken[1 + 400 * g - 1] = (0x00, False)
    receiver = model.Rp3Receiver()
    for value, k in broken:
        receiver.push(value, k)
    assert receiver.events == ["RP3_RX_LINE_ERROR", "RP3_RX_ALIGN_LOSS"]
    assert len(receiver.messages) == 4 * 21 - 1
    assert not receiver.aligned


# Downlink, byte level

def check_downlink(frames, covered_positions, regs):
    assert frames
    for frame in frames:
        if frame.w % 64 < 16:
            assert (frame.data[0], frame.k[0]) == model.control_word(frame.w, frame.hfn, frame.bfn, regs)
        assert not any(frame.k[1:])
        for c in range(4):
            if frame.position in covered_positions:
                i, q = sample_value(c, frame.position)
                expected = (model.round_to_15(i), model.round_to_15(q))
            else:
                expected = (0, 0)
            assert frame.samples[c] == expected, (frame.n, c)
        assert model.unpack_iq(frame.data[1:]) == frame.samples


@pytest.mark.parametrize("dl_offset", [24, 40, 236])
def test_downlink_samples_at_their_positions(dl_offset):
    count = 40
    regs = mapped_registers(dl_offset=dl_offset)
    frames = model.DownlinkModel(regs).run(model.rp3_stream(build_groups(count, ADDRESSES, seed=dl_offset)))
    assert frames[0].n == 0 and frames[0].k[0]
    check_downlink(frames, set(range(20 * count)), regs)
    assert regs.read(0x15) == 0 and regs.read(0x1B) == 0


def worst_early(g, messages):
    """Carrier 0's first message comes last in the group."""
    return messages[1:] + [messages[0]]


def worst_late(g, messages):
    """Carrier 0's last message comes first in the group."""
    last = messages[4]
    return [last] + messages[:4] + messages[5:]


def test_downlink_worst_placement_at_range_ends():
    count = 40
    for dl_offset, placement in ((24, worst_early), (236, worst_late)):
        regs = mapped_registers(dl_offset=dl_offset)
        frames = model.DownlinkModel(regs).run(model.rp3_stream(build_groups(count, ADDRESSES, placement=placement)))
        check_downlink(frames, set(range(20 * count)), regs)


def test_downlink_hazards_outside_the_range():
    count = 40
    for dl_offset, placement in ((21, worst_early), (240, worst_late)):
        regs = mapped_registers()
        regs.values["DL_OFFSET"] = dl_offset
        frames = model.DownlinkModel(regs).run(model.rp3_stream(build_groups(count, ADDRESSES, placement=placement)))
        with pytest.raises(AssertionError):
            check_downlink(frames, set(range(20 * count)), regs)


def test_downlink_zero_where_nothing_arrived():
    count = 30
    skip = {(3, 1, 2), (17, 2, 0)}
    regs = mapped_registers()
    regs.write(0x02, 0x00F7)
    frames = model.DownlinkModel(regs).run(model.rp3_stream(build_groups(count, ADDRESSES, skip=skip)))
    by_position = {f.position: f for f in frames}
    assert by_position[model.sample_position(3, 2, 1)].samples[1] == (0, 0)
    assert by_position[model.sample_position(17, 0, 3)].samples[2] == (0, 0)
    assert all(f.samples[3] == (0, 0) for f in frames)
    kept = by_position[model.sample_position(3, 2, 1)]
    assert kept.samples[0] != (0, 0)
    late = [f for f in frames if f.position >= 20 * count]
    assert late and all(f.samples == [(0, 0)] * 4 for f in late)


def test_downlink_unmapped_and_malformed_counted():
    groups = build_groups(3, ADDRESSES)
    groups[1][1][0] = model.sample_message(0x999, 0, [(1, 1)] * 4)
    groups[1][1][1] = model.pack_header(ADDRESSES[0], model.TYPE_SAMPLE, 5) + bytes(16)
    groups[1][1][2] = model.pack_header(0x10, 0x07, 0) + bytes(16)
    regs = mapped_registers()
    model.DownlinkModel(regs).run(model.rp3_stream(groups))
    assert regs.read(0x15) == 1
    assert regs.read(0x1B) == 2
    assert regs.read(0x11) == 1 << 4 | 1 << 5


def test_downlink_records_and_drop_count():
    count = 70
    regs = mapped_registers()
    downlink = model.DownlinkModel(regs)
    frames = downlink.run(model.rp3_stream(build_groups(count, ADDRESSES, control_groups=range(count))))
    sent = []
    for hyperframe in sorted({f.n // 256 for f in frames}):
        vendor = {f.w: f.data[0] for f in frames if f.n // 256 == hyperframe}
        if len(vendor) < 256:
            continue
        for first in model.record_first_frames(64):
            record = bytes(vendor[model.vendor_basic_frame(model.vendor_index(first, 64) + b, 64)] for b in range(17))
            message = model.unpack_record(record)
            if message is not None:
                sent.append(message)
    groups_seen = [int.from_bytes(m.payload[:2], "big") for m in sent]
    assert len(sent) > 20
    assert groups_seen == sorted(set(groups_seen))
    assert all(m.timing == (g % 2 == 1) and m.timestamp == g % 64 for m, g in zip(sent, groups_seen))
    assert all(m.payload == control_payload(g) for m, g in zip(sent, groups_seen))
    assert regs.read(0x13) == len(downlink.dropped) > 0 and regs.irq


# Uplink, through a CPRI loopback

def loopback(dl_offset=40, ul_offset=40, count=96, control_groups=(), regs=None):
    regs = regs or mapped_registers(dl_offset=dl_offset, ul_offset=ul_offset)
    groups = build_groups(count, ADDRESSES, control_groups=control_groups)
    frames = model.DownlinkModel(regs).run(model.rp3_stream(groups))
    uplink = model.UplinkModel(regs)
    return regs, frames, uplink, uplink.run(model.cpri_stream(frames))


@pytest.mark.parametrize("ul_offset", [8, 40, 250])
def test_uplink_samples_through_loopback(ul_offset):
    regs, frames, uplink, groups = loopback(ul_offset=ul_offset)
    assert not uplink.receiver.lof
    forwarded = {model.BF_PER_HF * f.hfn + f.w for f in uplink.receiver.frames}
    checked = 0
    for group in groups:
        assert len(group.stream()) == 400
        for slot in range(20):
            c, m = slot % 4, slot // 4
            address, msg_type, timestamp = model.unpack_header(group.messages[slot])
            assert (address, msg_type, timestamp) == (0x100 + c, model.TYPE_SAMPLE, m)
            for k, (i, q) in enumerate(model.payload_samples(group.messages[slot][3:])):
                position = model.sample_position(group.group, m, k)
                if position in forwarded and position < 20 * 96:
                    x, y = sample_value(c, position)
                    assert (i, q) == (model.expand_to_16(model.round_to_15(x)), model.expand_to_16(model.round_to_15(y)))
                    checked += 1
                elif position not in forwarded:
                    assert (i, q) == (0, 0)
    assert checked > 1000


def test_uplink_control_messages_through_loopback():
    regs, frames, uplink, groups = loopback(count=110, control_groups=range(0, 110, 2))
    received = [g.messages[20] for g in groups if model.unpack_header(g.messages[20])[1] != model.TYPE_EMPTY]
    assert received
    groups_seen = []
    for message in received:
        address, msg_type, timestamp = model.unpack_header(message)
        group = int.from_bytes(message[3:5], "big")
        assert address == 0x0ABC
        assert msg_type == (model.TYPE_TIMING if group % 2 else model.TYPE_CONTROL)
        assert timestamp == group % 64
        assert message[3:] == control_payload(group)
        groups_seen.append(group)
    assert len(received) > 20
    assert groups_seen == sorted(set(groups_seen))
    assert regs.read(0x14) == 0


def test_cpri_receiver_l1_words_and_sync_loss():
    regs, frames, uplink, _ = loopback(count=70)
    version_startup = regs.read(0x18)
    control = regs.read(0x19)
    assert version_startup == 0x0001
    assert control == 0
    stream = model.cpri_stream(frames)
    for h in range(3, 6):
        stream[h * 4096] = (0x00, False)
    receiver = model.CpriReceiver()
    for value, k in stream:
        receiver.push(value, k)
    assert receiver.lof
    assert len(receiver.sync_losses) == 1
