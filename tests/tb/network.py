from scenarios import (ADDRESS_SCRATCH, LINKS, SOFT_CTRL, Scan, Scenario, Script, load, new_boards)

ADDRESS_MAC_LOW = 0x50
ADDRESS_MAC_HIGH = 0x54
ADDRESS_IP_ADDRESS = 0x58
ADDRESS_UDP_PORTS = 0x5C
CARD_SETTINGS = [(ADDRESS_MAC_LOW, 0x484B0001, "MAC_LOW"), (ADDRESS_MAC_HIGH, 0x0243, "MAC_HIGH"),
                 (ADDRESS_IP_ADDRESS, 0xC0A83202, "IP_ADDRESS"), (ADDRESS_UDP_PORTS, 0x13891388, "UDP_PORTS")]

# SOFT_RESET.ctrl takes effect 4,096 ctrl_clk cycles (82 us) after its write,
# so ARP requests from 70 to 95 us after the frame leaves the host straddle it.
# An ARP exchange takes 84 byte times (672 ns), and each try starts the burst
# a sixth of that later, so one of them has a reply's header on the wire as
# the reset asserts.
ARP_TRIES = 6
ARP_SHIFT_NS = 112
ARP_FROM_US = 70
ARP_TO_US = 95


def quiet_boot(name, seed):
    # No link traffic is needed, so the boards are left without a clock.
    boards = new_boards(name, seed)
    script = Script()
    script.add(*[f"clock {link} off" for link in range(LINKS)])
    script.boot(0x0)
    return boards, script


def settings_read(label):
    return f"request {label} " + " ".join(f"r:0x{address:x}" for address, _, _ in CARD_SETTINGS)


def settings_kept(label, why):
    return [[label, address, 0, 0xFFFFFFFF, value, f"{name} {why}"] for address, value, name in CARD_SETTINGS]


def arp_ctrl_reset(seed):
    name = "arp_ctrl_reset"
    boards, script = quiet_boot(name, seed)
    checks = []
    script.add(settings_read("settings_before"))
    checks += settings_kept("settings_before", "at its default")
    bursts = []
    for attempt in range(ARP_TRIES):
        label = f"burst{attempt}"
        bursts.append(label)
        script.add(f"soft_reset reset{attempt} 0x{SOFT_CTRL:x} 0x0 0",
                   f"arp_burst {label} {ARP_FROM_US} {ARP_TO_US} {attempt * ARP_SHIFT_NS}",
                   settings_read(f"settings{attempt}"))
        checks += settings_kept(f"settings{attempt}", f"after SOFT_RESET.ctrl {attempt + 1}")
    return Scenario(name, "SOFT_RESET.ctrl six times with ARP requests back to back from 70 to 95 us after "
                    "each, the burst starting 112 ns later each time. The reset must fall in a reply's header "
                    "in at least one try. Every reply names the card's own MAC and IPv4 address, and the "
                    "network settings keep their values.",
                    boards, script, [], timeout_us=2500,
                    extra={"expect_registers": checks, "arp_bursts": bursts})


def udp_checksum_request(seed):
    # Three bits of the checksum are flipped in turn, one in each request.
    name = "udp_checksum_request"
    boards, script = quiet_boot(name, seed)
    kept = 0x5A5A0001
    spoiled = 0xBADBAD00
    taken = 0x600D0000
    script.add(f"request scratch_set w:0x{ADDRESS_SCRATCH:x}=0x{kept:x} r:0x{ADDRESS_SCRATCH:x}")
    for flip in (0, 7, 15):
        script.add(f"request_spoiled spoiled_bit{flip} {flip} 50 w:0x{ADDRESS_SCRATCH:x}=0x{spoiled:x} "
                   f"r:0x{ADDRESS_SCRATCH:x}")
    script.add(f"request scratch_kept r:0x{ADDRESS_SCRATCH:x}",
               f"request_no_checksum no_checksum w:0x{ADDRESS_SCRATCH:x}=0x{taken:x} r:0x{ADDRESS_SCRATCH:x}",
               f"request scratch_after r:0x{ADDRESS_SCRATCH:x}")
    operations = [["scratch_kept", 0, kept, "SCRATCH after requests with a bad UDP checksum"],
                  ["no_checksum", 1, taken, "SCRATCH in a request without a UDP checksum"],
                  ["scratch_after", 0, taken, "SCRATCH after a request without a UDP checksum"]]
    return Scenario(name, "Register requests to write SCRATCH, well formed with a good FCS and IPv4 header "
                    "checksum, and bit 0, 7 or 15 of the UDP checksum flipped, are discarded: no reply, and "
                    "SCRATCH keeps its value. A request with UDP checksum 0 is carried out.",
                    boards, script, [], timeout_us=1500, extra={"expect_ops": operations})


def udp_checksum_ack(seed):
    # The host holds back its own acknowledgements, so LOG_ACKED lags the
    # records it holds, and sends its own with a spoiled checksum instead.
    name = "udp_checksum_ack"
    boards = new_boards(name, seed)
    scan = Scan(0x2D01, load("dr5_structured/dr5_structured.json"), "scan1")
    for link in range(LINKS):
        boards[link].pages += scan.pages(link)
    script = Script()
    script.boot()
    script.configure(scan)
    script.add("network pause_acks 1")
    script.start(scan)
    script.add("wait_records 1 400", "ack_spoiled ack_bit3 3", "ack_spoiled ack_bit12 12",
               "ack_no_checksum ack_none", "network pause_acks 0")
    script.finish(scan)
    return Scenario(name, "With the host's acknowledgements held back, an acknowledgement of every record it "
                    "holds with bit 3 or 12 of its UDP checksum flipped leaves LOG_ACKED where it was. The same "
                    "acknowledgement with UDP checksum 0 moves it, and the scan completes.",
                    boards, script, [scan])


CASES = {
    "arp_ctrl_reset": arp_ctrl_reset,
    "udp_checksum_request": udp_checksum_request,
    "udp_checksum_ack": udp_checksum_ack,
}
