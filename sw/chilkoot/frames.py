import zlib
from dataclasses import dataclass, field

IDLE_HIGH = 0xFFFFFFFF
IDLE_LOW = 0x00000000
START_WORD = 0x1ACFFC1D
PAGE_WORDS = 1029
PAYLOAD_BYTES = 4096
PAGE_FORMAT = 1
MASK32 = (1 << 32) - 1

MAGIC = 0x4B43
VERSION = 1
TYPE_REQUEST = 1
TYPE_REPLY = 2
TYPE_DRAIN = 3
TYPE_ACK = 4
HEADER_BYTES = 12
OPERATION_BYTES = 8
MAX_OPERATIONS = 32
DRAIN_HEADER_BYTES = 16
MAX_DRAIN_RECORDS = 18
RECORD_BYTES = 80
OPS = ("read", "write")
STATUSES = ("OK", "BUSY", "ADDRESS", "READ_ONLY")


class FrameError(ValueError):
    def __init__(self, message, cause=None):
        super().__init__(message)
        self.cause = cause


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def _words_to_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def _bytes_to_words(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


# LINK PAGE
@dataclass
class Page:
    scan_id: int
    sequence: int
    row_count: int
    end_of_scan: bool
    payload: bytes = field(repr=False)

    def rows(self, row_width):
        return [self.payload[i * row_width:(i + 1) * row_width] for i in range(self.row_count)]


def encode_page(scan_id, sequence, rows, row_width, end_of_scan):
    if not 8 <= row_width <= 256 or row_width % 4:
        raise FrameError(f"row width {row_width} is not 8 to 256 in steps of 4")
    if len(rows) > PAYLOAD_BYTES // row_width:
        raise FrameError(f"{len(rows)} rows of {row_width} bytes do not fit one page")
    if not 0 <= scan_id <= 0xFFFF or not 0 <= sequence <= MASK32:
        raise FrameError("scan id or page sequence out of range")
    payload = bytearray(PAYLOAD_BYTES)
    for i, row in enumerate(rows):
        if len(row) != row_width:
            raise FrameError(f"row {i} is {len(row)} bytes, {row_width} expected")
        payload[i * row_width:(i + 1) * row_width] = row

    header = [scan_id | len(rows) << 16, sequence, int(bool(end_of_scan)) | PAGE_FORMAT << 4]
    body = _words_to_bytes(header) + bytes(payload)
    return [START_WORD] + _bytes_to_words(body) + [crc32(body)]


def decode_page(words, row_width=None):
    words = list(words)
    if len(words) != PAGE_WORDS:
        raise FrameError(f"page is {len(words)} words, {PAGE_WORDS} expected", "FRAMING")
    if words[0] != START_WORD:
        raise FrameError(f"page starts with 0x{words[0]:08x}, not the start word", "FRAMING")
    body = _words_to_bytes(words[1:1028])
    if crc32(body) != words[1028]:
        raise FrameError("page CRC does not match", "CRC")

    control = words[3]
    if control >> 4 & 0xF != PAGE_FORMAT or control & 0xFFFFFF0E:
        raise FrameError(f"page format or reserved bits wrong (word 3 = 0x{control:08x})", "HEADER")
    row_count = words[1] >> 16
    limit = PAYLOAD_BYTES // (row_width or 8)
    if row_count > limit:
        raise FrameError(f"page carries {row_count} rows, at most {limit} fit", "HEADER")
    return Page(words[1] & 0xFFFF, words[2], row_count, bool(control & 1), body[12:])


# REGISTER FRAMES
def _header(kind, sequence, count):
    return (MAGIC.to_bytes(2, "little") + bytes([VERSION, kind]) + sequence.to_bytes(4, "little")
            + bytes([count, 0, 0, 0]))


def _operations(sequence, kind, items):
    if not 1 <= len(items) <= MAX_OPERATIONS:
        raise FrameError(f"{len(items)} operations, 1 to {MAX_OPERATIONS} allowed")
    if not 0 <= sequence <= MASK32:
        raise FrameError(f"sequence {sequence} is not a 32-bit value")
    frame = bytearray(_header(kind, sequence, len(items)))
    for code, address, data in items:
        if not 0 <= address <= 0xFFFFFF or not 0 <= data <= MASK32:
            raise FrameError(f"address 0x{address:x} or data 0x{data:x} out of range")
        frame += (address | code << 24).to_bytes(4, "little") + data.to_bytes(4, "little")
    return bytes(frame)


def _parse_operations(frame, kind):
    frame = bytes(frame)
    if len(frame) < HEADER_BYTES:
        raise FrameError(f"frame of {len(frame)} bytes is shorter than its header")
    if int.from_bytes(frame[0:2], "little") != MAGIC or frame[2] != VERSION or frame[3] != kind:
        raise FrameError("wrong magic, version or type")
    count = frame[8]
    if not 1 <= count <= MAX_OPERATIONS:
        raise FrameError(f"operation count {count} is outside 1 to {MAX_OPERATIONS}")
    if len(frame) != HEADER_BYTES + OPERATION_BYTES * count:
        raise FrameError(f"frame is {len(frame)} bytes, {HEADER_BYTES + OPERATION_BYTES * count} "
                         f"expected for {count} operations")
    items = []
    for i in range(count):
        base = HEADER_BYTES + OPERATION_BYTES * i
        word = int.from_bytes(frame[base:base + 4], "little")
        items.append((word >> 24, word & 0xFFFFFF, int.from_bytes(frame[base + 4:base + 8], "little")))
    return int.from_bytes(frame[4:8], "little"), items


def encode_request(sequence, ops):
    items = []
    for op in ops:
        name, address = op[0], op[1]
        data = op[2] if len(op) > 2 else 0
        if name not in OPS:
            raise FrameError(f"operation {name!r} is neither 'read' nor 'write'")
        items.append((OPS.index(name), address, data))
    return _operations(sequence, TYPE_REQUEST, items)


def decode_request(frame):
    # The card ignores bytes 9 to 11, so a nonzero value there is not malformed.
    sequence, items = _parse_operations(frame, TYPE_REQUEST)
    ops = []
    for code, address, data in items:
        if code >= len(OPS):
            raise FrameError(f"operation code {code} is neither read nor write")
        ops.append((OPS[code], address, data))
    return sequence, ops


def encode_reply(sequence, results):
    items = []
    for status, address, data in results:
        code = STATUSES.index(status) if isinstance(status, str) else status
        if not 0 <= code < len(STATUSES):
            raise FrameError(f"status {status!r} is not one of {', '.join(STATUSES)}")
        items.append((code, address, data))
    return _operations(sequence, TYPE_REPLY, items)


def decode_reply(frame):
    sequence, items = _parse_operations(frame, TYPE_REPLY)
    if any(frame[9:12]):
        raise FrameError("reply has nonzero reserved bytes")
    results = []
    for code, address, data in items:
        if code >= len(STATUSES):
            raise FrameError(f"status code {code} is not defined")
        results.append((STATUSES[code], address, data))
    return sequence, results


# DRAIN FRAMES
@dataclass
class DrainFrame:
    frame_sequence: int
    first_record: int
    records: list
    link_done: int
    link_aborted: int


def encode_drain(frame_sequence, first_record, records, link_done, link_aborted):
    if len(records) > MAX_DRAIN_RECORDS:
        raise FrameError(f"{len(records)} records, at most {MAX_DRAIN_RECORDS} a frame")
    if not 0 <= link_done <= 15 or not 0 <= link_aborted <= 15:
        raise FrameError("link_done and link_aborted are 4-bit masks")
    if not 0 <= frame_sequence <= MASK32 or not 0 <= first_record <= MASK32:
        raise FrameError("frame sequence or first record out of range")
    frame = bytearray(MAGIC.to_bytes(2, "little") + bytes([VERSION, TYPE_DRAIN]))
    frame += frame_sequence.to_bytes(4, "little") + first_record.to_bytes(4, "little")
    frame += bytes([len(records), link_done | link_aborted << 4, 0, 0])
    for record in records:
        image = record if isinstance(record, (bytes, bytearray)) else record.encode()
        if len(image) != RECORD_BYTES:
            raise FrameError(f"record image is {len(image)} bytes, {RECORD_BYTES} expected")
        frame += image
    return bytes(frame)


def decode_drain(frame):
    from .model import Record

    frame = bytes(frame)
    if len(frame) < DRAIN_HEADER_BYTES:
        raise FrameError(f"drain frame of {len(frame)} bytes is shorter than its header")
    if int.from_bytes(frame[0:2], "little") != MAGIC or frame[2] != VERSION or frame[3] != TYPE_DRAIN:
        raise FrameError("wrong magic, version or type for a drain frame")
    count = frame[12]
    if count > MAX_DRAIN_RECORDS:
        raise FrameError(f"record count {count} is above {MAX_DRAIN_RECORDS}")
    if len(frame) != DRAIN_HEADER_BYTES + RECORD_BYTES * count:
        raise FrameError(f"drain frame is {len(frame)} bytes, "
                         f"{DRAIN_HEADER_BYTES + RECORD_BYTES * count} expected for {count} records")
    if any(frame[14:16]):
        raise FrameError("drain frame has nonzero reserved bytes")
    records = [Record.decode(frame[DRAIN_HEADER_BYTES + RECORD_BYTES * r:DRAIN_HEADER_BYTES + RECORD_BYTES * (r + 1)])
               for r in range(count)]
    return DrainFrame(int.from_bytes(frame[4:8], "little"), int.from_bytes(frame[8:12], "little"),
                      records, frame[13] & 0xF, frame[13] >> 4)


def encode_ack(next_record):
    if not 0 <= next_record <= MASK32:
        raise FrameError(f"next record {next_record} is not a 32-bit value")
    return MAGIC.to_bytes(2, "little") + bytes([VERSION, TYPE_ACK]) + next_record.to_bytes(4, "little") + bytes(8)


def decode_ack(frame):
    # Bytes 8 to 15 are ignored, because the card is not required to check them.
    frame = bytes(frame)
    if len(frame) != DRAIN_HEADER_BYTES:
        raise FrameError(f"acknowledgement is {len(frame)} bytes, {DRAIN_HEADER_BYTES} expected")
    if int.from_bytes(frame[0:2], "little") != MAGIC or frame[2] != VERSION or frame[3] != TYPE_ACK:
        raise FrameError("wrong magic, version or type for an acknowledgement")
    return int.from_bytes(frame[4:8], "little")


# HOST RECEIVER
class DrainReceiver:
    def __init__(self, next_record=0):
        self.next_record = next_record & MASK32
        self.records = []
        self.link_done = 0
        self.link_aborted = 0
        self.dropped = 0
        self.duplicates = 0

    def receive(self, frame_bytes):
        frame = decode_drain(frame_bytes)
        for r, record in enumerate(frame.records):
            if record.sequence != (frame.first_record + r) & MASK32:
                raise FrameError(f"record {r} carries sequence {record.sequence}, "
                                 f"the frame implies {(frame.first_record + r) & MASK32}")

        # Sequence numbers wrap at 2^32, so "ahead" means a distance below 2^31.
        ahead = (frame.first_record - self.next_record) & MASK32
        if 0 < ahead < 1 << 31:
            self.dropped += 1
            return encode_ack(self.next_record)

        skip = (self.next_record - frame.first_record) & MASK32
        fresh = frame.records[skip:] if skip < len(frame.records) else []
        self.duplicates += len(frame.records) - len(fresh)
        self.records += fresh
        self.next_record = (self.next_record + len(fresh)) & MASK32
        self.link_done |= frame.link_done
        self.link_aborted |= frame.link_aborted
        return encode_ack(self.next_record)
