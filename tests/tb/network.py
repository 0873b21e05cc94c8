from scenarios import LINKS, SOFT_CTRL, Scenario, Script, new_boards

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


CASES = {
    "arp_ctrl_reset": arp_ctrl_reset,
}
