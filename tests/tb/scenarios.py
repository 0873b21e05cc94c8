import json
import random
import zlib
from dataclasses import dataclass, field
from pathlib import Path

from chilkoot.descriptor import Descriptor, DescriptorError
from chilkoot.frames import encode_page
from chilkoot.model import row_passes

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
LINKS = 4
PAGE_WORDS = 1029
CRC_WORD = 1028

ADDRESS_STATUS = 0x14
ADDRESS_SCAN_ID = 0x18
ADDRESS_SCRATCH = 0x08
ADDRESS_LINK_STATUS = 0x20
ADDRESS_DISCARDS = 0x30
ADDRESS_LOG_WRITE = 0x40
ADDRESS_LOG_ACKED = 0x44
ADDRESS_DRAIN_IDLE = 0x48
ADDRESS_DRAIN_TIMEOUT = 0x4C
ADDRESS_DESC = 0x100
ADDRESS_SOFT_RESET = 0x1C
ADDRESS_MDIO_COMMAND = 0x60
ADDRESS_MDIO_STATUS = 0x64
ADDRESS_PHY_CONTROL = 0x68
ADDRESS_STATS_CONTROL = 0x200
ADDRESS_STATS_HIGH = 0x204
ADDRESS_LOG_HIGH_WATER = 0x208
ADDRESS_CLOCK_STATUS = 0x20C
ADDRESS_COUNTER = 0x800
COUNTERS = 80

SOFT_CORE = 0x001
SOFT_SDRAM = 0x002
SOFT_ETH_TX = 0x004
SOFT_ETH_RX = 0x008
SOFT_CTRL = 0x010
PLL_A_VCO_MHZ = 750
PLL_B_VCO_MHZ = 625


# PAGES AND BOARDS
@dataclass
class Page:
    tag: str
    scan_id: int
    words: list
    pause_ns: int = 0
    held: int = 1
    loss_word: int = -1
    loss_ready: int = 0
    loss_ns: int = 0
    drop_word: int = -1


@dataclass
class Board:
    link: int
    ppm_milli: int = 0
    wander_milli: int = 0
    wander_ns: int = 40000
    ready_delay_ns: int = 200
    jitter_ps: int = 0
    skews_ps: list = field(default_factory=lambda: [0] * 8)
    pages: list = field(default_factory=list)

    def write(self, path):
        lines = [f"config {self.ppm_milli} {self.wander_milli} {self.wander_ns} {self.ready_delay_ns} "
                 f"{self.jitter_ps} " + " ".join(str(skew) for skew in self.skews_ps)]
        for page in self.pages:
            if len(page.words) != PAGE_WORDS:
                raise ValueError(f"page {page.tag} has {len(page.words)} words")
            lines.append(f"page {page.tag} {page.scan_id:x} {page.held} {page.pause_ns} {page.loss_word} "
                         f"{page.loss_ready} {page.loss_ns} {page.drop_word}")
            for i in range(0, PAGE_WORDS, 16):
                lines.append(" ".join(f"{word:08x}" for word in page.words[i:i + 16]))
        Path(path).write_text("\n".join(lines) + "\n")


def randomize(board, rng):
    # Two skew values a link keep the number of distinct edge times, and so the
    # simulation time, down, while every pair still trains on its own.
    board.ppm_milli = rng.randrange(-100000, 100001)
    board.wander_milli = rng.randrange(10000, 50001)
    board.wander_ns = rng.randrange(20000, 80001)
    board.ready_delay_ns = rng.randrange(100, 401)
    early, late = rng.randrange(0, 301), rng.randrange(500, 1201)
    pairs = list(range(8))
    rng.shuffle(pairs)
    late_pairs = set(pairs[:rng.randrange(1, 8)])
    board.skews_ps = [late if p in late_pairs else early for p in range(8)]
    return board


def flip(words, word, bit):
    words = list(words)
    words[word] ^= 1 << bit
    return words


# WORKLOADS
@dataclass
class Workload:
    name: str
    descriptor: list
    row_width: int
    pages: list                 # per link, a list of row lists


def load(relative):
    case = json.loads((CASES / relative).read_text())
    pages = [[[bytes.fromhex(row) for row in page["rows"]] for page in link["pages"]] for link in case["links"]]
    return Workload(case["name"], case["descriptor"], case["row_width"], pages)


def limit_pages(workload, counts):
    # Keep the first count pages of each link. The last one kept ends the scan.
    pages = []
    for link, link_pages in enumerate(workload.pages):
        count = counts[link] if isinstance(counts, (list, tuple)) else counts
        pages.append(link_pages[:count])
    return Workload(workload.name, workload.descriptor, workload.row_width, pages)


# SCANS
@dataclass
class Scan:
    scan_id: int
    workload: Workload
    label: str
    outcome: dict = field(default_factory=dict)      # link: "DONE", "ABORTED:<cause>", "NOT_STARTED"
    accepted: dict = field(default_factory=dict)     # link: pages the lane takes, for aborted links
    no_evictions: bool = False
    lane_check: bool = True
    counted: str = "exact"                           # "partial" when a ctrl_clk reset cut the scan

    def pages(self, link, **options):
        return scan_pages(self, link, **options)

    def expectation(self):
        links = {}
        for link in range(LINKS):
            outcome = self.outcome.get(link, "DONE")
            rows = [row for page in self.workload.pages[link] for row in page]
            entry = {"outcome": outcome}
            if outcome == "DONE":
                entry["rows"] = [row.hex() for row in rows]
            elif outcome.startswith("ABORTED"):
                kept = self.accepted.get(link)
                pages = self.workload.pages[link] if kept is None else self.workload.pages[link][:kept]
                entry["prefix_rows"] = [row.hex() for page in pages for row in page]
                entry["prefix_exact"] = kept is not None
            links[str(link)] = entry
        return {"scan_id": self.scan_id, "label": self.label, "name": self.workload.name,
                "descriptor": self.workload.descriptor, "links": links, "no_evictions": self.no_evictions,
                "lane_check": self.lane_check}

    def page_counts(self):
        # Pages the receiver releases on each link, as a range, with the rows and
        # passing rows of every page for the statistics.
        desc = Descriptor.decode(self.workload.descriptor)
        counts = {}
        for link in range(LINKS):
            pages = self.workload.pages[link]
            outcome = self.outcome.get(link, "DONE")
            if outcome == "DONE":
                low = high = len(pages)
            elif outcome == "NOT_STARTED":
                low = high = 0
            elif self.accepted.get(link) is not None:
                low = high = self.accepted[link]
            else:
                low, high = 0, len(pages)
            if self.counted == "partial":
                low = 0
            counts[str(link)] = {"low": low, "high": high, "rows": [len(page) for page in pages],
                                 "passed": [sum(1 for row in page if row_passes(desc, row)) for page in pages],
                                 "cause": outcome.split(":")[1] if outcome.startswith("ABORTED") else None}
        return {"scan_id": self.scan_id, "label": self.label, "counted": self.counted, "links": counts}


def scan_pages(scan, link, pause_ns=None, loss=None, corrupt=None, start_word_error=None):
    # pause_ns: {page: ns}, loss: (page, word, ns, wait for ready high), corrupt: (page, word, bit),
    # start_word_error: page whose start word is received in error.
    pause_ns = pause_ns or {}
    workload = scan.workload
    link_pages = workload.pages[link]
    result = []
    for sequence, rows in enumerate(link_pages):
        last = sequence == len(link_pages) - 1
        words = encode_page(scan.scan_id, sequence, rows, workload.row_width, last)
        page = Page(f"S{scan.scan_id:04x}L{link}P{sequence}", scan.scan_id, words, pause_ns.get(sequence, 0))
        if last:
            page.drop_word = CRC_WORD
        if corrupt and corrupt[0] == sequence:
            page.words = flip(words, corrupt[1], corrupt[2])
            page.drop_word = CRC_WORD
        if start_word_error is not None and start_word_error == sequence:
            page.words = flip(words, 0, 3)
            page.drop_word = 0
        if loss and loss[0] == sequence:
            page.loss_word, page.loss_ns, page.loss_ready = loss[1], loss[2], int(loss[3])
            page.drop_word = -1
        result.append(page)
    return result


def foreign_pages(scan_id, workload, link, count, tag):
    pages = []
    rows = workload.pages[link][0] if workload.pages[link] else []
    for sequence in range(count):
        words = encode_page(scan_id, sequence, rows, workload.row_width, sequence == count - 1)
        pages.append(Page(f"F{scan_id:04x}L{link}{tag}{sequence}", scan_id, words, held=0))
    return pages


def reseal(words):
    # A new CRC over words 1 to 1027, for a header changed on purpose.
    data = b"".join(word.to_bytes(4, "little") for word in words[1:CRC_WORD])
    return list(words[:CRC_WORD]) + [zlib.crc32(data)]


# SCRIPT
class Script:
    def __init__(self):
        # The flash updater acts only on the host's operations, so a case that
        # does not use it must never see the flash selected.
        self.lines = ["quiet flash on"]
        self.order = []             # ("scan", label), ("clear", label) and ("stats", label) in script order

    def add(self, *lines):
        self.lines.extend(lines)

    def statistics(self, label):
        # Every counter low then high, then the registers that go with them. The
        # read comes 20 us after the last event, past the 10 us in which every
        # counter must have settled.
        self.order.append(("stats", label))
        self.add("delay 20", f"mark stats_{label}", f"occupancy {label}")
        for part in range(COUNTERS // 16):
            operations = []
            for index in range(16 * part, 16 * part + 16):
                operations += [f"r:0x{ADDRESS_COUNTER + 8 * index:x}", f"r:0x{ADDRESS_COUNTER + 8 * index + 4:x}"]
            self.add(f"request stats_{label}_{part} " + " ".join(operations))
        operations = [f"r:0x{ADDRESS_COUNTER:x}", f"r:0x{ADDRESS_STATS_HIGH:x}", f"r:0x{ADDRESS_COUNTER + 4:x}",
                      f"r:0x{ADDRESS_LOG_HIGH_WATER:x}", f"r:0x{ADDRESS_CLOCK_STATUS:x}", f"r:0x{ADDRESS_STATUS:x}"]
        operations += [f"r:0x{ADDRESS_DISCARDS + 4 * n:x}" for n in range(LINKS)]
        self.add(f"request stats_{label}_registers " + " ".join(operations))

    def clear_statistics(self, label):
        # Done while the engine is idle and the log drained, so that no event
        # falls between the clear and the bench's own restart.
        self.order.append(("clear", label))
        self.add("delay 20", f"mark clear_{label}", "occupancy_restart",
                 f"request clear_{label} w:0x{ADDRESS_STATS_CONTROL:x}=0x1 "
                 + " ".join(f"r:0x{ADDRESS_DISCARDS + 4 * n:x}" for n in range(LINKS)))

    def boot(self, mask=0xF):
        self.add("arp", f"wait_up 0x{mask:x} 600", "wait_sdram 400")

    def configure(self, scan, extra=()):
        self.order.append(("scan", scan.label))
        words = scan.workload.descriptor
        first = [f"w:0x{ADDRESS_SCAN_ID:x}=0x{scan.scan_id:x}"]
        first += [f"w:0x{ADDRESS_DESC + 4 * w:x}=0x{words[w]:x}" for w in range(24)]
        second = [f"w:0x{ADDRESS_DESC + 4 * w:x}=0x{words[w]:x}" for w in range(24, 48)]
        self.add(f"request desc_a_{scan.label} " + " ".join(first + list(extra)),
                 f"request desc_b_{scan.label} " + " ".join(second))

    def start(self, scan, mask=0xF, repeat=False):
        self.add(f"start start_{scan.label} 0x{mask:x} 0x{scan.scan_id:x}")
        if repeat:
            self.add(f"repeat repeat_{scan.label}")

    def finish(self, scan, timeout_us=1500):
        self.add(f"wait_end {scan.label} {timeout_us}", "wait_drained 400",
                 f"request after_{scan.label} r:0x{ADDRESS_STATUS:x} "
                 + " ".join(f"r:0x{ADDRESS_DISCARDS + 4 * n:x}" for n in range(LINKS))
                 + f" r:0x{ADDRESS_LOG_WRITE:x} r:0x{ADDRESS_LOG_ACKED:x}")

    def text(self):
        if not self.order or self.order[-1][0] != "stats":
            self.statistics("final")
        return "\n".join(self.lines + ["end"]) + "\n"

    def clocks_at_end(self):
        # Links whose clock the script leaves off
        off = set()
        for line in self.lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "clock":
                (off.add if fields[2] == "off" else off.discard)(int(fields[1]))
        return sorted(off)


def probe_operations(tag):
    # Reads of every domain's registers and a scratch write and read, for the
    # accesses right after a reset ends.
    operations = [f"r:0x{ADDRESS_LINK_STATUS + 4 * n:x}" for n in range(LINKS)]
    operations += [f"r:0x{ADDRESS_LOG_WRITE:x}", f"r:0x{ADDRESS_LOG_ACKED:x}", f"r:0x{ADDRESS_STATUS:x}",
                   f"w:0x{ADDRESS_SCRATCH:x}=0x{tag:x}", f"r:0x{ADDRESS_SCRATCH:x}"]
    return " ".join(operations)


# SCENARIO
@dataclass
class Scenario:
    name: str
    description: str
    boards: list
    script: Script
    scans: list
    discards: dict = field(default_factory=dict)      # label: {link: count}
    relocks: list = field(default_factory=list)
    busy_labels: list = field(default_factory=list)   # reply labels that may carry BUSY
    timeout_us: int = 3000
    extra: dict = field(default_factory=dict)

    def expectation(self):
        self.script.text()
        return {"name": self.name, "description": self.description,
                "scans": [scan.expectation() for scan in self.scans],
                "discards": {label: {str(k): v for k, v in links.items()} for label, links in self.discards.items()},
                "relocks": self.relocks, "busy_labels": self.busy_labels, "extra": self.extra,
                "statistics": self.statistics()}

    def statistics(self):
        # For each read of the counters, the scans it counts: those configured
        # after the last clear before it and before the read.
        reads = []
        counted = []
        clears = []
        by_label = {scan.label: scan for scan in self.scans}
        for kind, label in self.script.order:
            if kind == "scan" and label in by_label:
                counted.append(label)
            elif kind == "clear":
                counted = []
                clears = [f"clear_{label}"]
            elif kind == "stats":
                reads.append({"label": label, "scans": [by_label[name].page_counts() for name in counted],
                              "clears": clears, "clocks_off": self.script.clocks_at_end()})
        return reads


def new_boards(name, seed):
    rng = random.Random(zlib.crc32(f"{name}:{seed}".encode()))
    return [randomize(Board(link), rng) for link in range(LINKS)]


def single_scan(name, seed, relative, scan_id, description, no_evictions=False, repeat=True):
    workload = load(relative)
    scan = Scan(scan_id, workload, "scan1", no_evictions=no_evictions)
    boards = new_boards(name, seed)
    for link in range(LINKS):
        boards[link].pages += scan.pages(link)
    script = Script()
    script.boot()
    script.configure(scan)
    script.start(scan, repeat=repeat)
    script.finish(scan)
    return Scenario(name, description, boards, script, [scan])


def scan_sequence(name, seed, parts, description):
    # Several scans one after the other, each configured, started and finished.
    boards = new_boards(name, seed)
    script = Script()
    script.boot()
    scans = []
    for index, (relative, scan_id, options) in enumerate(parts):
        scan = Scan(scan_id, load(relative), f"scan{index + 1}", **options)
        for link in range(LINKS):
            boards[link].pages += scan.pages(link)
        script.configure(scan)
        script.start(scan, repeat=index == 0)
        script.finish(scan)
        scans.append(scan)
    return Scenario(name, description, boards, script, scans)


# CASES
def q1_four_links(seed):
    return single_scan("q1_four_links", seed, "query1/query1_hash.json", 0x1101,
                       "Query 1 on all four links, 3 pages a link, seeded hash. START is repeated with its "
                       "sequence number and must be answered from the stored reply.")


def hot_group(seed):
    return single_scan("hot_group", seed, "hot_group/hot_group.json", 0x1201,
                       "One hot group on all four links, every update hits the group the update before wrote.")


def dr1_overflow(seed):
    return scan_sequence("dr1_overflow", seed, [
        ("dr1/three_rows.json", 0x1301, {}),
        ("dr1/rows_4096_spread.json", 0x1302, {})],
        "DR-1: three rows of 2^70 into one group (two OVERFLOW partials, merged flag set), then 4,096 rows of "
        "2^60 over four links (merged total 2^72, flag set by the host merge only).")


def dr1_order_pair(seed):
    scenario = scan_sequence("dr1_order_pair", seed, [
        ("dr1/order_forward.json", 0x1401, {}),
        ("dr1/order_reverse.json", 0x1402, {})],
        "DR-1 order pair: +(2^71-1), +1, -2 and the reverse give identical merged results.")
    scenario.extra["equal_scans"] = [0, 1]
    return scenario


def dr5_structured_keys(seed):
    return single_scan("dr5_structured_keys", seed, "dr5_structured/dr5_structured.json", 0x1501,
                       "DR-5: 16 stores by 4 products in separate key bytes, every group resident, no EVICT "
                       "record.", no_evictions=True)


def bank_collide(seed):
    return scan_sequence("bank_collide", seed, [
        ("bank_collide/both_banks.json", 0x1601, {}),
        ("bank_collide/bank0.json", 0x1602, {"no_evictions": True})],
        "Keys chosen to collide: 6 keys on one index pair (most updates evict), then 32 keys on one bank 0 "
        "index (no eviction).")


def dr11_factor(seed):
    return single_scan("dr11_factor", seed, "dr11/factor.json", 0x1701,
                       "DR-11: factors and products out of range mark their contributions and set the flags.")


def crc_abort(seed):
    name = "crc_abort"
    boards = new_boards(name, seed)
    first = Scan(0x1801, load("bank_collide/both_banks.json"), "scan1",
                 outcome={1: "ABORTED:CRC"}, accepted={1: 1})
    second = Scan(0x1802, load("dr5_structured/dr5_structured.json"), "scan2",
                  outcome={2: "ABORTED:CRC", 3: "ABORTED:CRC"}, accepted={2: 0, 3: 1})
    for link in range(LINKS):
        boards[link].pages += first.pages(link, corrupt=(1, 200, 13) if link == 1 else None)
    boards[0].pages += second.pages(0)
    boards[1].pages += second.pages(1)
    boards[2].pages += second.pages(2, corrupt=(0, 1, 17))
    boards[3].pages += second.pages(3, corrupt=(1, CRC_WORD, 0))
    script = Script()
    script.boot()
    for scan in (first, second):
        script.configure(scan)
        script.start(scan)
        script.finish(scan)
    return Scenario(name, "A flipped payload bit in link 1's second page aborts only link 1 with cause CRC, "
                    "and none of that page's rows reaches the lane. A second scan flips a header bit "
                    "(row_count) on link 2 and a CRC bit on link 3.", boards, script, [first, second])


def clock_loss_relock(seed):
    name = "clock_loss_relock"
    boards = new_boards(name, seed)
    first = Scan(0x1901, limit_pages(load("sweep/groups_400.json"), [3, 3, 7, 3]), "scan1",
                 outcome={2: "ABORTED:CLOCK"}, accepted={2: 5})
    second = Scan(0x1902, load("dr5_structured/dr5_structured.json"), "scan2")
    for link in range(LINKS):
        boards[link].pages += first.pages(link, loss=(5, 400, 20000, True) if link == 2 else None)
        boards[link].pages += second.pages(link)
    script = Script()
    script.boot()
    script.configure(first)
    script.start(first)
    script.add("relock 2 150")
    script.finish(first)
    script.add("wait_up 0xf 200")
    script.configure(second)
    script.start(second)
    script.finish(second)
    return Scenario(name, "Link 2's clock stops for 20 us in its sixth page, after its page pointers have "
                    "wrapped, at the first word from 400 on at which ready is high. Ready must fall within the bound, the link re-locks within 100 us "
                    "while the other links finish, and the next scan discards the board's leftover page and "
                    "completes.", boards, script, [first, second],
                    discards={"after_scan2": {2: 1}}, relocks=[2])


def power_up_ready(seed):
    scenario = single_scan("power_up_ready", seed, "dr5_structured/dr5_structured.json", 0x1A01,
                           "Ready stays low on every link from power-up until START, links train and report "
                           "up, and a scan completes. Run with two seeds for random initial register values.",
                           repeat=False)
    scenario.script.lines.insert(1, f"request power_up r:0x0 r:0x{ADDRESS_STATUS:x} "
                                 + " ".join(f"r:0x{ADDRESS_LINK_STATUS + 4 * n:x}" for n in range(LINKS)))
    scenario.extra["power_up_label"] = "power_up"
    return scenario


def start_one_link_down(seed):
    name = "start_one_link_down"
    boards = new_boards(name, seed)
    first = Scan(0x1B01, load("dr11/factor.json"), "scan1", outcome={3: "NOT_STARTED"})
    second = Scan(0x1B02, load("dr5_structured/dr5_structured.json"), "scan2")
    for link in range(3):
        boards[link].pages += first.pages(link)
    for link in range(LINKS):
        boards[link].pages += second.pages(link)
    script = Script()
    script.add("clock 3 off")
    script.boot(0x7)
    script.configure(first)
    script.start(first, mask=0x7)
    script.finish(first)
    script.add("clock 3 on", "wait_up 0xf 200", "delay 20")
    script.configure(second)
    script.start(second)
    script.finish(second)
    return Scenario(name, "START with link 3's clock absent and its board finished: link 3 is NOT_STARTED, "
                    "the others finish. When its clock comes back link 3 trains and its ready stays low until "
                    "the next START, which runs all four links.", boards, script, [first, second])


def board_pause_late_ack(seed):
    name = "board_pause_late_ack"
    boards = new_boards(name, seed)
    scan = Scan(0x1C01, load("query1/query1_direct.json"), "scan1")
    boards[0].pages += scan.pages(0, pause_ns={1: 25000})
    boards[1].pages += scan.pages(1)
    boards[2].pages += scan.pages(2, pause_ns={2: 15000})
    boards[3].pages += scan.pages(3, pause_ns={1: 5000, 2: 5000})
    script = Script()
    script.boot()
    script.add("network ack_delay_us 30 lose_acks 1 repeat_acks 1 repeat_frames 1")
    script.configure(scan, extra=[f"w:0x{ADDRESS_DRAIN_TIMEOUT:x}=6250"])
    script.start(scan)
    script.finish(scan)
    return Scenario(name, "Boards pause between pages, the host acknowledges 30 us late, loses its first "
                    "acknowledgement, repeats one and sees one drain frame twice. DRAIN_TIMEOUT is 50 us.",
                    boards, script, [scan])


def lost_start_word(seed):
    name = "lost_start_word"
    boards = new_boards(name, seed)
    scan = Scan(0x1D01, load("dr5_structured/dr5_structured.json"), "scan1",
                outcome={0: "ABORTED:FRAMING"}, accepted={0: 1})
    boards[0].pages += scan.pages(0, start_word_error=1)
    for link in range(1, LINKS):
        boards[link].pages += scan.pages(link)
    script = Script()
    script.boot()
    script.configure(scan)
    script.start(scan)
    script.finish(scan)
    return Scenario(name, "A bit error in the start word of link 0's end-of-scan page aborts link 0 with cause "
                    "FRAMING, and the other links finish.", boards, script, [scan])


def foreign_scan_pages(seed):
    name = "foreign_scan_pages"
    boards = new_boards(name, seed)
    scan = Scan(0x1E01, load("dr5_structured/dr5_structured.json"), "scan1")
    boards[0].pages += scan.pages(0)
    boards[1].pages += foreign_pages(0x0E01, scan.workload, 1, 2, "a") + scan.pages(1)
    boards[2].pages += scan.pages(2)
    own = scan.pages(3)
    boards[3].pages += own[:1] + foreign_pages(0x1E02, scan.workload, 3, 1, "b") + own[1:]
    script = Script()
    script.boot()
    script.configure(scan)
    script.start(scan)
    script.finish(scan)
    return Scenario(name, "Link 1's board sends two pages of an older scan before its own and link 3's board "
                    "one page of another scan between its own. They are discarded and counted, and no link "
                    "aborts.", boards, script, [scan], discards={"after_scan1": {1: 2, 3: 1}})


def reset_case(name, seed, how, description):
    # A scan of five pages a link is reset in mid-traffic, then a second scan
    # runs on all links. The boards send their leftover pages first, which the
    # second scan discards for their scan id.
    boards = new_boards(name, seed)
    link_reset = how.startswith("link")
    aborted_cause = "ABORTED:DOMAIN_RESET"
    outcome = {int(how[4:]): aborted_cause} if link_reset else {n: aborted_cause for n in range(LINKS)}
    first = Scan(0x2001, limit_pages(load("sweep/hot_above.json"), 5), "scan1", outcome=outcome)
    second = Scan(0x2002, load("dr5_structured/dr5_structured.json"), "scan2")
    for link in range(LINKS):
        boards[link].pages += first.pages(link) + second.pages(link)
    script = Script()
    script.boot()
    script.configure(first, extra=[f"w:0x{ADDRESS_DRAIN_TIMEOUT:x}=62500"] if how == "ctrl_soft" else [])
    script.start(first)
    watched = int(how[4:]) if link_reset else 0
    script.add(f"wait_pages {watched} 2 200")
    probe = probe_operations(0x5A0)
    busy = ["reset", "probe", "poll", "after_scan1", "resync", "relock"]
    extra = {}
    if how in ("ctrl", "ctrl_soft"):
        # ctrl_clk's reset clears the counters, so the first scan's are known only as a range
        first.counted = "partial"
    if how == "ctrl":
        script.add(f"pll_hold {PLL_A_VCO_MHZ} 20", f"burst probe 6 {probe}")
    else:
        bits = {"core": SOFT_CORE, "sdram": SOFT_SDRAM, "eth_tx": SOFT_ETH_TX, "eth_rx": SOFT_ETH_RX,
                "ctrl_soft": SOFT_CTRL}.get(how)
        ready_mask = 0xF
        if link_reset:
            bits = 1 << (8 + watched)
            ready_mask = 1 << watched
        if how == "eth_tx":
            script.add("bad_frames 4")
        if how == "ctrl_soft":
            # The flash updater refuses REBOOT while the scan runs.
            script.add("request reboot_refused w:0x300=0x7 r:0x310")
            extra["expect_status"] = [["reboot_refused", 0, 1, "REBOOT during a scan"]]
            extra["expect_ops"] = [["reboot_refused", 1, 0, "FLASH_STATUS after a refused REBOOT"]]
        script.add(f"soft_reset reset 0x{bits:x} 0x{ready_mask:x} 3 {probe}", f"burst probe 6 {probe}")
    if how == "ctrl_soft":
        # The reset comes 4,096 ctrl_clk cycles after the reply. The register
        # file is then back at its defaults, but the drain settings are kept.
        script.add("delay 100",
                   f"request defaults r:0x{ADDRESS_DRAIN_TIMEOUT:x} r:0x{ADDRESS_SCAN_ID:x} r:0x{ADDRESS_DESC:x} "
                   f"r:0x{ADDRESS_PHY_CONTROL:x} r:0x{ADDRESS_STATUS:x}")
        extra["expect_registers"] = [
            ["defaults", ADDRESS_DRAIN_TIMEOUT, 0, 0xFFFFFFFF, 62500, "DRAIN_TIMEOUT kept over SOFT_RESET.ctrl"],
            ["defaults", ADDRESS_SCAN_ID, 0, 0xFFFFFFFF, 0, "SCAN_ID after SOFT_RESET.ctrl"],
            ["defaults", ADDRESS_DESC, 0, 0xFFFFFFFF, 0, "DESC[0] after SOFT_RESET.ctrl"],
            ["defaults", ADDRESS_PHY_CONTROL, 0, 0xFFFFFFFF, 2, "PHY_CONTROL after SOFT_RESET.ctrl"],
            ["defaults", ADDRESS_STATUS, 11, 1, 0, "STATUS.pll_a_lost after SOFT_RESET.ctrl"]]
    script.add(f"wait_end {first.label} 1500", "resync", "wait_drained 400",
               f"request after_{first.label} r:0x{ADDRESS_STATUS:x} r:0x{ADDRESS_LOG_WRITE:x} "
               f"r:0x{ADDRESS_LOG_ACKED:x}")
    script.add("wait_up 0xf 300")
    script.configure(second)
    script.start(second)
    script.finish(second)
    return Scenario(name, description, boards, script, [first, second], busy_labels=busy, extra=extra)


def reset_core(seed):
    return reset_case("reset_core", seed, "core", "SOFT_RESET.core after link 0's second page: every scan "
                      "aborts with DOMAIN_RESET, every link trains again, the log carries on, and the next scan "
                      "completes.")


def reset_sdram(seed):
    return reset_case("reset_sdram", seed, "sdram", "SOFT_RESET.sdram after link 0's second page: every scan "
                      "aborts with DOMAIN_RESET, the SDRAM is initialized again, the host takes its next record "
                      "from LOG_ACKED, and the next scan completes.")


def reset_ctrl(seed):
    return reset_case("reset_ctrl", seed, "ctrl", "PLL A's lock held low for 20 us after link 0's second page, "
                      "which resets ctrl_clk with core_clk and sdram_clk: every scan aborts with DOMAIN_RESET, "
                      "registers return to their defaults, and the next scan completes.")


def reset_eth_tx(seed):
    return reset_case("reset_eth_tx", seed, "eth_tx", "SOFT_RESET.eth_tx after link 0's second page: every scan "
                      "aborts with DOMAIN_RESET, a frame cut by the reset is tolerated, and the next scan "
                      "completes.")


def reset_eth_rx(seed):
    return reset_case("reset_eth_rx", seed, "eth_rx", "SOFT_RESET.eth_rx after link 0's second page, with "
                      "request frames sent back to back behind it: every scan aborts with DOMAIN_RESET, lost "
                      "requests are repeated, and the next scan completes.")


def reset_link(seed):
    return reset_case("reset_link", seed, "link1", "SOFT_RESET of link 1 after its second page: link 1 aborts "
                      "with DOMAIN_RESET and trains again while the other links finish, and the next scan runs "
                      "on all four links.")


def flushing_reset(name, seed, domain):
    # Link 0 alone starts within the SDRAM's power-up wait, so its records wait
    # in the eviction path and the lane stays FLUSHING. A reset of a shared
    # domain then aborts it, and the next scan's records must be its own alone.
    boards = new_boards(name, seed)
    others = {link: "NOT_STARTED" for link in range(1, LINKS)}
    aborted = Scan(111, load("domain_abort/distinct_keys.json"), "scan1",
                   outcome={0: "ABORTED:DOMAIN_RESET", **others}, accepted={0: 3})
    following = Scan(222, load("domain_abort/three_keys.json"), "scan2", outcome=others)
    boards[0].pages += aborted.pages(0) + following.pages(0)
    status = f"0x{ADDRESS_LINK_STATUS:x}"
    script = Script()
    script.add(*[f"clock {link} off" for link in range(1, LINKS)], "arp", "wait_up 0x1 600")
    script.configure(aborted, extra=[f"w:0x{ADDRESS_DRAIN_IDLE:x}=200"])
    script.start(aborted, mask=0x1)
    script.add(f"wait_field flushing {status} 4 7 2 200", "sdram_waiting the_reset", f"note before_reset {status}")
    if domain == "eth_tx":
        script.add("bad_frames 4")
    bits = {"sdram": SOFT_SDRAM, "eth_tx": SOFT_ETH_TX, "eth_rx": SOFT_ETH_RX}[domain]
    script.add(f"soft_reset reset 0x{bits:x} 0x1 0 {probe_operations(0x5A1)}", f"wait_end {aborted.label} 200")
    script.configure(following)
    script.add("wait_relock relock 0 100", "resync", "sdram_waiting scan_222")
    script.start(following, mask=0x1)
    script.finish(following)
    return Scenario(name, "Link 0 alone runs scan 111 (512 rows, keys 1,000 to 1,511) from within the SDRAM's "
                    f"power-up wait and waits FLUSHING with records in its eviction path. SOFT_RESET.{domain} "
                    "aborts it with DOMAIN_RESET, and the link must train again (relocks counts up) before "
                    "scan 222 (20 rows, keys 0 to 2) starts. Link 0's drained records must be scan 222's three "
                    "FLUSH records and its END record, with no record of scan 111 under any scan id.",
                    boards, script, [aborted, following], busy_labels=["reset"],
                    extra={"leftovers": [[0, [following.scan_id], aborted.scan_id, 1000, 1511]]})


def reset_sdram_flushing(seed):
    return flushing_reset("reset_sdram_flushing", seed, "sdram")


def reset_eth_tx_flushing(seed):
    return flushing_reset("reset_eth_tx_flushing", seed, "eth_tx")


def reset_eth_rx_flushing(seed):
    return flushing_reset("reset_eth_rx_flushing", seed, "eth_rx")


def reset_sdram_full_fifos(seed):
    # SOFT_RESET.sdram comes 45 us after START's reply, when both links wait
    # FLUSHING on full eviction FIFOs.
    name = "reset_sdram_full_fifos"
    boards = new_boards(name, seed)
    others = {link: "NOT_STARTED" for link in range(2, LINKS)}
    aborted = Scan(61, load("domain_abort/busy_links.json"), "scan1",
                   outcome={0: "ABORTED:DOMAIN_RESET", 1: "ABORTED:DOMAIN_RESET", **others})
    following = Scan(62, load("domain_abort/fresh_keys.json"), "scan2", outcome=others)
    for link in range(2):
        boards[link].pages += aborted.pages(link) + following.pages(link)
    script = Script()
    script.add(*[f"clock {link} off" for link in range(2, LINKS)], "arp", "wait_up 0x3 600")
    script.configure(aborted, extra=[f"w:0x{ADDRESS_DRAIN_IDLE:x}=200"])
    script.start(aborted, mask=0x3)
    script.add("delay 45", "sdram_waiting the_reset",
               *[f"note before_reset_{link} 0x{ADDRESS_LINK_STATUS + 4 * link:x}" for link in range(2)],
               f"soft_reset reset 0x{SOFT_SDRAM:x} 0x3 0 {probe_operations(0x5A2)}", f"wait_end {aborted.label} 200")
    script.configure(following)
    script.add("wait_relock relock_0 0 100", "wait_relock relock_1 1 100", "resync", "sdram_waiting scan_62")
    script.start(following, mask=0x3)
    script.finish(following)
    checks = [[f"before_reset_{link}", ADDRESS_LINK_STATUS + 4 * link, 4, 7, 2,
               f"LINK_STATUS[{link}].state before SOFT_RESET.sdram"] for link in range(2)]
    return Scenario(name, "Links 0 and 1 run scan 61 (800 rows each, keys below 2,000 and below 300) from within "
                    "the SDRAM's power-up wait, and 45 us after START both wait FLUSHING on full eviction FIFOs. "
                    "SOFT_RESET.sdram aborts both with DOMAIN_RESET, both train again, and scan 62 (keys 60,000 "
                    "to 60,049) must drain its own records alone, with no record of scan 61 under any scan id.",
                    boards, script, [aborted, following], busy_labels=["reset"],
                    extra={"leftovers": [[0, [following.scan_id], aborted.scan_id, 0, 1999],
                                         [1, [following.scan_id], aborted.scan_id, 0, 299]],
                           "expect_registers": checks})


def idle_bit_error(seed):
    name = "idle_bit_error"
    boards = new_boards(name, seed)
    scan = Scan(0x2D01, load("dr5_structured/dr5_structured.json"), "scan1",
                outcome={link: "NOT_STARTED" for link in range(1, LINKS)})
    boards[0].pages += scan.pages(0)
    status = f"0x{ADDRESS_LINK_STATUS:x}"
    script = Script()
    script.add(*[f"clock {link} off" for link in range(1, LINKS)], "arp", "wait_up 0x1 600")

    # One IDLE_HIGH arrives as 0xFFFEFFFF, the pairs around it are clean
    script.add(f"note single_before {status}", "idle_fault 0 1 0x10000", f"steady single_after {status} 0xffff0001 100")
    script.add("wait_sdram 400")
    script.configure(scan)
    script.start(scan, mask=0x1)
    script.finish(scan)

    # Ten bad pairs in a row
    script.add(f"note ten_before {status}", "idle_fault 0 10 0x10000", "wait_relock ten_relock 0 100")
    checks = [["single_before", ADDRESS_LINK_STATUS, 0, 1, 1, "LINK_STATUS[0].up before the bit error"],
              ["ten_before", ADDRESS_LINK_STATUS, 0, 1, 1, "LINK_STATUS[0].up before the ten bad pairs"]]
    return Scenario(name, "Outside a scan, link 0's board sends one idle word with one bit flipped (0xFFFEFFFF "
                    "for IDLE_HIGH) between clean idle pairs. LINK_STATUS[0].up stays 1 and relocks does not move "
                    "for 100 us, and a scan then runs on link 0. Ten bad idle pairs in a row afterwards take the "
                    "link down, and it trains again within 100 us.",
                    boards, script, [scan], extra={"expect_registers": checks})


def descriptor_refused(seed):
    # Each refused descriptor is Query 1's with a single source moved off the
    # chain, or a single field moved off its alignment, both of which earlier rules
    # accepted. The host library must refuse it too, so a change of Query 1's
    # layout cannot quietly make it legal.
    name = "descriptor_refused"
    boards = new_boards(name, seed)
    query1 = load("query1/query1_hash.json")
    legal = query1.descriptor
    Descriptor.decode(legal)
    refusals = []
    stage_off_chain = list(legal)
    stage_off_chain[21 + 2 * 4] = 1 | (8 + 2) << 4
    stage_off_chain[22 + 2 * 4] = 10
    refusals.append(("stage 4 takes p2", stage_off_chain, "can only"))
    slot_column = list(legal)
    slot_column[33] = slot_column[33] & ~(0xF << 14) | 3 << 14
    refusals.append(("slot 1 takes c3", slot_column, "can only"))
    slot_product = list(legal)
    slot_product[33] = slot_product[33] & ~(0xF << 24) | (8 + 3) << 24
    refusals.append(("slot 2 takes p3", slot_product, "can only"))

    # Misaligned fields, each inside the row
    wide_column = list(legal)
    wide_column[7] = wide_column[7] & ~(0xFF << 16) | 22 << 16
    refusals.append(("c1 (8 bytes) at byte 22", wide_column, "not a multiple"))
    narrow_column = list(legal)
    narrow_column[9] = narrow_column[9] & ~0xFF | 29
    refusals.append(("c4 (2 bytes) at byte 29", narrow_column, "not a multiple"))
    predicate_field = list(legal)
    predicate_field[10] = predicate_field[10] & ~0xFF | 34
    refusals.append(("f0 (4 bytes) at byte 34", predicate_field, "not a multiple"))
    for what, words, reason in refusals:
        try:
            Descriptor.decode(words)
        except DescriptorError as error:
            if reason in str(error):
                continue
            raise ValueError(f"the descriptor with {what} is refused for another reason: {error}")
        raise ValueError(f"the descriptor with {what} is legal, so it cannot test a refusal")

    scan = Scan(0x2704, query1, "scan1")
    for link in range(LINKS):
        boards[link].pages += scan.pages(link)
    script = Script()
    script.boot()
    checks = []
    for index, (what, words, _) in enumerate(refusals):
        refused = Scan(0x2701 + index, Workload("refused", words, query1.row_width, [[]] * LINKS),
                       f"refused{index + 1}")
        script.configure(refused)
        script.start(refused)
        label = f"after_{refused.label}"
        script.add("delay 5", f"request {label} r:0x{ADDRESS_STATUS:x} "
                   + " ".join(f"r:0x{ADDRESS_LINK_STATUS + 4 * n:x}" for n in range(LINKS)))
        script.add(*[f"ready_low {n} refused_descriptor" for n in range(LINKS)])
        checks.append([label, ADDRESS_STATUS, 4, 0xF, 2, f"STATUS.error after START with {what}"])
        checks.append([label, ADDRESS_STATUS, 0, 1, 0, f"STATUS.busy after START with {what}"])
        checks += [[label, ADDRESS_LINK_STATUS + 4 * n, 4, 7, 0, f"LINK_STATUS[{n}].state after START with {what}"]
                   for n in range(LINKS)]
    script.configure(scan)
    script.start(scan)
    script.finish(scan)
    return Scenario(name, "START with a descriptor off the stage chain (stage 4 takes p2, then slot 1 takes c3, "
                    "then slot 2 takes p3) or with a misaligned field (c1 of 8 bytes at byte 22, c4 of 2 bytes "
                    "at byte 29, f0 of 4 bytes at byte 34) is refused with STATUS.error DESCRIPTOR, every link "
                    "stays IDLE and its ready low. Query 1 laid out on the chain then runs on all four links and "
                    "matches the model.",
                    boards, script, [scan], extra={"expect_registers": checks})


FIXED = {
    "q1_four_links": q1_four_links,
    "hot_group": hot_group,
    "dr1_overflow": dr1_overflow,
    "dr1_order_pair": dr1_order_pair,
    "dr5_structured_keys": dr5_structured_keys,
    "bank_collide": bank_collide,
    "dr11_factor": dr11_factor,
    "crc_abort": crc_abort,
    "clock_loss_relock": clock_loss_relock,
    "power_up_ready": power_up_ready,
    "start_one_link_down": start_one_link_down,
    "board_pause_late_ack": board_pause_late_ack,
    "lost_start_word": lost_start_word,
    "foreign_scan_pages": foreign_scan_pages,
    "reset_core": reset_core,
    "reset_sdram": reset_sdram,
    "reset_ctrl": reset_ctrl,
    "reset_eth_tx": reset_eth_tx,
    "reset_eth_rx": reset_eth_rx,
    "reset_link": reset_link,
    "descriptor_refused": descriptor_refused,
    "reset_sdram_flushing": reset_sdram_flushing,
    "reset_eth_tx_flushing": reset_eth_tx_flushing,
    "reset_eth_rx_flushing": reset_eth_rx_flushing,
    "reset_sdram_full_fifos": reset_sdram_full_fifos,
    "idle_bit_error": idle_bit_error,
}


def names():
    from control import CASES as CONTROL
    from murphi import murphi_names
    from network import CASES as NETWORK
    return list(FIXED) + murphi_names() + list(CONTROL) + list(NETWORK)


def long_names():
    from control import LONG
    return set(LONG)


def build(name, seed):
    from control import CASES as CONTROL
    if name in FIXED:
        return FIXED[name](seed)
    if name in CONTROL:
        return CONTROL[name](seed)
    from network import CASES as NETWORK
    if name in NETWORK:
        return NETWORK[name](seed)
    from murphi import murphi_case
    return murphi_case(name, seed)
