import struct
import zlib

import pytest

from chilkoot import frames
from chilkoot.frames import (
    IDLE_HIGH,
    IDLE_LOW,
    START_WORD,
    DrainReceiver,
    FrameError,
    crc32,
    decode_ack,
    decode_drain,
    decode_page,
    decode_reply,
    decode_request,
    encode_ack,
    encode_drain,
    encode_page,
    encode_reply,
    encode_request,
)
from chilkoot.model import Record

from conftest import record_bytes, words_to_bytes


def page_rows(count, width, start=0):
    return [bytes((start + r * 7 + b) & 0xFF for b in range(width)) for r in range(count)]


def hand_page(scan_id, sequence, rows, end_of_scan, header_extra=0):
    payload = bytearray(4096)
    offset = 0
    for data in rows:
        payload[offset:offset + len(data)] = data
        offset += len(data)
    words = [0x1ACFFC1D, scan_id | len(rows) << 16, sequence, (1 if end_of_scan else 0) | 1 << 4 | header_extra]
    words += list(struct.unpack("<1024I", bytes(payload)))
    words.append(zlib.crc32(words_to_bytes(words[1:1028])))
    return words


def recrc(words):
    words = list(words)
    words[1028] = zlib.crc32(words_to_bytes(words[1:1028]))
    return words


# LINK PAGE
def test_constants():
    assert (IDLE_HIGH, IDLE_LOW, START_WORD) == (0xFFFFFFFF, 0x00000000, 0x1ACFFC1D)


def test_crc32_is_ethernet_crc():
    assert crc32(b"123456789") == 0xCBF43926
    data = bytes(range(256)) * 17
    assert crc32(data) == zlib.crc32(data)


@pytest.mark.parametrize("width, count, end", [(16, 3, False), (24, 170, True), (256, 16, False), (8, 512, True)])
def test_page_layout(width, count, end):
    rows = page_rows(count, width)
    words = encode_page(0xA5C3, 77, rows, width, end)
    assert len(words) == 1029
    assert words == hand_page(0xA5C3, 77, rows, end)
    assert words[1028] == zlib.crc32(words_to_bytes(words[1:1028]))


def test_page_empty_end_of_scan():
    words = encode_page(3, 12, [], 16, True)
    assert words[1] == 3
    assert words[3] == 0x11
    assert words[4:1028] == [0] * 1024
    assert words == hand_page(3, 12, [], True)


def test_page_too_many_rows_refused():
    with pytest.raises(ValueError):
        encode_page(0, 0, page_rows(171, 24), 24, False)


def test_page_decode_round_trip():
    rows = page_rows(100, 40, start=3)
    page = decode_page(hand_page(0x1234, 0xDEADBEEF, rows, True))
    assert page.scan_id == 0x1234
    assert page.sequence == 0xDEADBEEF
    assert page.end_of_scan is True
    assert page.row_count == 100
    assert bytes(page.payload[:4000]) == b"".join(rows)
    assert len(page.payload) == 4096


def test_page_row_count_checked_against_row_width():
    words = hand_page(1, 0, page_rows(170, 24), False)
    assert decode_page(words, row_width=24).row_count == 170
    words[1] = 1 | 171 << 16
    with pytest.raises(FrameError):
        decode_page(recrc(words), row_width=24)


@pytest.mark.parametrize("damage", ["start", "crc", "payload", "format", "reserved_low", "reserved_high", "short",
                                    "long"])
def test_page_decode_errors(damage):
    words = hand_page(1, 2, page_rows(4, 16), False)
    if damage == "start":
        words[0] = 0x1ACFFC1C
    elif damage == "crc":
        words[1028] ^= 1
    elif damage == "payload":
        words[500] ^= 0x80000000
    elif damage == "format":
        words[3] = 0x20
        words = recrc(words)
    elif damage == "reserved_low":
        words[3] |= 0x2
        words = recrc(words)
    elif damage == "reserved_high":
        words[3] |= 0x100
        words = recrc(words)
    elif damage == "short":
        words = words[:1028]
    else:
        words = words + [0]
    with pytest.raises(FrameError):
        decode_page(words)


# REGISTER FRAMES
def test_request_layout():
    image = encode_request(0x01020304, [("read", 0x0000, 0), ("write", 0x0100 + 4 * 47, 0xCAFEBABE),
                                        ("write", 0xABCDEF, 1)])
    expected = b"CK" + bytes([1, 1]) + bytes([4, 3, 2, 1]) + bytes([3, 0, 0, 0])
    expected += bytes([0x00, 0x00, 0x00, 0x00]) + bytes(4)
    expected += bytes([0xBC, 0x01, 0x00, 0x01]) + bytes([0xBE, 0xBA, 0xFE, 0xCA])
    expected += bytes([0xEF, 0xCD, 0xAB, 0x01]) + bytes([1, 0, 0, 0])
    assert image == expected
    assert image[0:2] == b"\x43\x4B"


def test_request_round_trip():
    operations = [("write", 0x10, 1)] + [("read", 4 * i, 0) for i in range(31)]
    image = encode_request(7, operations)
    assert len(image) == 12 + 8 * 32
    sequence, decoded = decode_request(image)
    assert sequence == 7
    assert [tuple(op) for op in decoded] == operations


def test_reply_layout():
    results = [("OK", 0x0000, 0x43484B41), ("BUSY", 0x0100, 5), ("ADDRESS", 0x0FFC, 0), ("READ_ONLY", 0x0014, 0x12)]
    image = encode_reply(0xFFFFFFFE, results)
    expected = b"CK" + bytes([1, 2]) + bytes([0xFE, 0xFF, 0xFF, 0xFF]) + bytes([4, 0, 0, 0])
    expected += bytes([0x00, 0x00, 0x00, 0x00]) + bytes([0x41, 0x4B, 0x48, 0x43])
    expected += bytes([0x00, 0x01, 0x00, 0x01]) + bytes([5, 0, 0, 0])
    expected += bytes([0xFC, 0x0F, 0x00, 0x02]) + bytes(4)
    expected += bytes([0x14, 0x00, 0x00, 0x03]) + bytes([0x12, 0, 0, 0])
    assert image == expected
    sequence, decoded = decode_reply(image)
    assert sequence == 0xFFFFFFFE
    assert [tuple(result) for result in decoded] == results


def malformed(image, how):
    image = bytearray(image)
    if how == "magic":
        image[0] = 0x44
    elif how == "version":
        image[2] = 2
    elif how == "type":
        image[3] = 3
    elif how == "count_zero":
        image[8] = 0
        del image[12:]
    elif how == "count_33":
        image[8] = 33
        image += bytes(8 * (33 - 2))
    elif how == "count_mismatch":
        image[8] = 3
    elif how == "short":
        del image[-1]
    elif how == "long":
        image += bytes(8)
    elif how == "header_only":
        del image[12:]
    elif how == "reserved":
        image[10] = 1
    return bytes(image)


MALFORMED = ["magic", "version", "type", "count_zero", "count_33", "count_mismatch", "short", "long", "header_only"]


@pytest.mark.parametrize("how", MALFORMED)
def test_request_malformed(how):
    image = encode_request(9, [("read", 0, 0), ("write", 8, 3)])
    decode_request(image)
    with pytest.raises(FrameError):
        decode_request(malformed(image, how))


@pytest.mark.parametrize("how", MALFORMED)
def test_reply_malformed(how):
    image = encode_reply(9, [("OK", 0, 0), ("OK", 8, 3)])
    decode_reply(image)
    with pytest.raises(FrameError):
        decode_reply(malformed(image, how))


def test_request_reply_types_not_interchangeable():
    with pytest.raises(FrameError):
        decode_reply(encode_request(1, [("read", 0, 0)]))
    with pytest.raises(FrameError):
        decode_request(encode_reply(1, [("OK", 0, 0)]))


def test_request_too_many_operations_refused():
    with pytest.raises(ValueError):
        encode_request(1, [("read", 0, 0)] * 33)
    with pytest.raises(ValueError):
        encode_request(1, [])


# DRAIN FRAMES
def sample_records(count, first=0):
    return [Record(key=0x100 + r, values=[r, -r, 0, 1, 2, 3], flags=[r % 2 == 0] + [False] * 5, link=r % 4,
                   reason="EVICT" if r % 3 else "FLUSH", scan_id=5, sequence=first + r) for r in range(count)]


def hand_record(record):
    return record_bytes(record.key, record.values, record.flags, record.link, record.reason, record.scan_id,
                        record.sequence)


def test_drain_layout():
    records = sample_records(3, first=0x10203040)
    image = encode_drain(0xA0B0C0D0, 0x10203040, records, 0b0101, 0b1000)
    header = b"CK" + bytes([1, 3]) + bytes([0xD0, 0xC0, 0xB0, 0xA0]) + bytes([0x40, 0x30, 0x20, 0x10])
    header += bytes([3, 0x85, 0, 0])
    assert image == header + b"".join(hand_record(r) for r in records)


def test_drain_round_trip():
    records = sample_records(18, first=500)
    image = encode_drain(2, 500, records, 0, 0xF)
    assert len(image) == 16 + 18 * 80
    decoded = decode_drain(image)
    assert decoded.frame_sequence == 2
    assert decoded.first_record == 500
    assert decoded.link_done == 0 and decoded.link_aborted == 0xF
    assert [r.encode() for r in decoded.records] == [hand_record(r) for r in records]


def test_drain_short_frame_without_records():
    image = encode_drain(1, 40, [], 0b0010, 0)
    assert image == b"CK" + bytes([1, 3, 1, 0, 0, 0, 40, 0, 0, 0, 0, 0x02, 0, 0])
    assert decode_drain(image).records == []


@pytest.mark.parametrize("how", ["magic", "version", "type", "count_19", "short", "long"])
def test_drain_malformed(how):
    image = bytearray(encode_drain(1, 0, sample_records(2), 0, 0))
    if how == "magic":
        image[1] = 0
    elif how == "version":
        image[2] = 0
    elif how == "type":
        image[3] = 4
    elif how == "count_19":
        image[12] = 19
        image += bytes(80 * 17)
    elif how == "short":
        del image[-1]
    else:
        image += bytes(80)
    with pytest.raises(FrameError):
        decode_drain(bytes(image))


def test_ack_layout():
    image = encode_ack(0x01000002)
    assert image == b"CK" + bytes([1, 4, 2, 0, 0, 1]) + bytes(8)
    assert decode_ack(image) == 0x01000002
    for bad in (image[:15], image + b"\x00", b"CK" + bytes([1, 3]) + image[4:], b"KC" + image[2:]):
        with pytest.raises(FrameError):
            decode_ack(bad)


# DRAIN RECEIVER
def ack_value(image):
    assert len(image) == 16
    return decode_ack(image)


def test_receiver_in_order():
    records = sample_records(40)
    receiver = DrainReceiver()
    assert ack_value(receiver.receive(encode_drain(0, 0, records[:18], 0, 0))) == 18
    assert ack_value(receiver.receive(encode_drain(1, 18, records[18:36], 0, 0))) == 36
    assert ack_value(receiver.receive(encode_drain(2, 36, records[36:], 0b1, 0))) == 40
    assert [r.sequence for r in receiver.records] == list(range(40))
    assert [r.encode() for r in receiver.records] == [hand_record(r) for r in records]


def test_receiver_duplicate_frame():
    records = sample_records(30)
    receiver = DrainReceiver()
    receiver.receive(encode_drain(0, 0, records[:18], 0, 0))
    assert ack_value(receiver.receive(encode_drain(1, 0, records[:18], 0, 0))) == 18
    assert len(receiver.records) == 18

    # a resend from an older pointer overlaps, and only the new tail is kept
    assert ack_value(receiver.receive(encode_drain(2, 10, records[10:28], 0, 0))) == 28
    assert [r.sequence for r in receiver.records] == list(range(28))


def test_receiver_gap_frame_dropped():
    records = sample_records(54)
    receiver = DrainReceiver()
    receiver.receive(encode_drain(0, 0, records[:18], 0, 0))
    assert ack_value(receiver.receive(encode_drain(2, 36, records[36:54], 0, 0))) == 18
    assert len(receiver.records) == 18

    # the card times out and resends from the acknowledged record
    assert ack_value(receiver.receive(encode_drain(3, 18, records[18:36], 0, 0))) == 36
    assert ack_value(receiver.receive(encode_drain(4, 36, records[36:54], 0, 0))) == 54
    assert [r.sequence for r in receiver.records] == list(range(54))


def test_receiver_empty_frame_acknowledged():
    receiver = DrainReceiver()
    assert ack_value(receiver.receive(encode_drain(0, 0, [], 0, 0))) == 0
    assert receiver.records == []


def test_receiver_rejects_malformed():
    receiver = DrainReceiver()
    with pytest.raises(FrameError):
        receiver.receive(b"CK" + bytes(14))
    assert receiver.records == []


def test_receiver_sequence_wraps():
    top = (1 << 32) - 2
    records = [Record(key=r, values=[r] * 6, flags=[False] * 6, link=0, reason="FLUSH", scan_id=1,
                      sequence=(top + r) & 0xFFFFFFFF) for r in range(5)]
    receiver = DrainReceiver(next_record=top)
    assert ack_value(receiver.receive(encode_drain(0, top, records, 0, 0))) == 3
    assert [r.key for r in receiver.records] == list(range(5))
    assert ack_value(receiver.receive(encode_drain(1, 1, records[3:], 0, 0))) == 3
    assert len(receiver.records) == 5
