#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

DEFAULT_DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# PORT TABLE
LINK_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
TOP_EDGE = (
    [("sdram_ck", 1), ("sdram_cke", 1), ("sdram_cs_n", 1), ("sdram_ras_n", 1), ("sdram_cas_n", 1),
     ("sdram_we_n", 1), ("sdram_ba", 2), ("sdram_a", 13), ("sdram_dq", 32), ("sdram_dqm", 4)]
    + [("rgmii_txc", 1), ("rgmii_tx_ctl", 1), ("rgmii_txd", 4), ("rgmii_rxc", 1), ("rgmii_rx_ctl", 1),
       ("rgmii_rxd", 4), ("phy_mdc", 1), ("phy_mdio", 1)]
)
BANK_4 = [("phy_reset_n", 1), ("phy_int_n", 1), ("led", 4), ("program_n", 1)]
FLASH_FUNCTION = {  # tokens of the Trellis function name
    "flash_cs_n": {"CSSPIN"},
    "flash_mosi": {"D0", "MOSI"},
    "flash_miso": {"D1", "MISO"},
    "flash_wp_n": {"D2"},
    "flash_hold_n": {"D3"},
}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def port_table():
    table = {"osc_clk": "LVCMOS25"}
    for link in LINK_BANK:
        for name, width in ((f"link{link}_clk", 1), (f"link{link}_data", 8), (f"link{link}_ready", 1)):
            table.update(dict.fromkeys(bits(name, width), "LVDS"))
    for name, width in TOP_EDGE + BANK_4 + [(name, 1) for name in FLASH_FUNCTION]:
        table.update(dict.fromkeys(bits(name, width), "LVCMOS33"))
    return table


PORTS = port_table()
LINK_PORT = re.compile(r"link(\d)_(clk|data|ready)(\[\d+\])?$")
TOP_EDGE_PORTS = {bit for name, width in TOP_EDGE for bit in bits(name, width)}
BANK_4_PORTS = {bit for name, width in BANK_4 for bit in bits(name, width)}

# CLOCK PLAN
INPUT_CLOCK_MHZ = {"osc_clk": 50.0, "link0_clk": 250.0, "link1_clk": 250.0, "link2_clk": 250.0,
                   "link3_clk": 250.0, "rgmii_rxc": 125.0}

# Digest of every port's ball and I/O standard, taken when the pinout froze. A moved ball or a
# changed standard fails here even when it breaks no bank rule.
FROZEN_PINOUT = "a22f7762395c4e045164003fa8dcdc24d10566a4e359e5c6df876d6d2eb33372"

# ELECTRICAL RULES
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
BANK_VCCIO = {0: 3.3, 1: 3.3, 4: 3.3, 8: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
TRUE_SIDE = {"A", "C"}
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}
SIDE = {7: "left", 6: "left", 2: "right", 3: "right"}
UPPER_FIRST = [7, 2, 6, 3]

# LPF GRAMMAR
IOBUF_KEYS = {"IO_TYPE", "BANK", "BANK_VCC", "VREF", "PULLMODE", "DRIVE", "SLEWRATE", "CLAMP", "OPENDRAIN",
              "DIFFRESISTOR", "DIFFDRIVE", "HYSTERESIS", "TERMINATION"}
SYSCONFIG_KEYS = {"SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
                  "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
                  "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF"}


class Fatal(Exception):
    pass


@dataclass(frozen=True)
class Ball:
    name: str
    col: int
    row: int
    pio: str
    bank: int
    function: str


@dataclass
class Constraints:
    sites: dict = field(default_factory=dict)
    iobuf: dict = field(default_factory=dict)
    frequency: dict = field(default_factory=dict)
    sysconfig: dict = field(default_factory=dict)


# DATABASE
def load_balls(root):
    path = Path(root) / "ECP5" / DEVICE / "iodb.json"
    try:
        data = json.loads(path.read_text())
        metadata = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
        balls = {}
        for name, spot in data["packages"][PACKAGE].items():
            meta = metadata[(spot["col"], spot["row"], spot["pio"])]
            balls[name] = Ball(name, spot["col"], spot["row"], spot["pio"], meta["bank"], meta.get("function", ""))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Fatal(f"cannot read the Trellis database {path}: {error!r}")
    return balls


def complement(balls, ball):
    for other in balls.values():
        if (other.col, other.row, other.pio) == (ball.col, ball.row, PARTNER[ball.pio]):
            return other
    return None


# LPF
def unquote(word, where):
    if word.startswith('"'):
        if len(word) < 2 or not word.endswith('"'):
            raise Fatal(f"{where}: unbalanced quote in {word}")
        return word[1:-1]
    return word


def settings(words, keys, where):
    result = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or not value:
            raise Fatal(f"{where}: cannot parse setting '{word}'")
        if key not in keys:
            raise Fatal(f"{where}: unknown key '{key}'")
        result[key] = value
    return result


def apply_command(constraints, words, where):
    verb = words[0]
    if verb == "LOCATE":
        if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
            raise Fatal(f"{where}: expected LOCATE COMP <port> SITE <ball>")
        constraints.sites[unquote(words[2], where)] = (unquote(words[4], where), where)
    elif verb == "IOBUF":
        if len(words) < 4 or words[1] != "PORT":
            raise Fatal(f"{where}: expected IOBUF PORT <port> <key>=<value>...")
        port = unquote(words[2], where)
        constraints.iobuf.setdefault(port, {}).update(settings(words[3:], IOBUF_KEYS, where))
    elif verb == "FREQUENCY":
        if len(words) != 5 or words[1] not in ("PORT", "NET") or words[4].upper() not in ("HZ", "KHZ", "MHZ"):
            raise Fatal(f"{where}: expected FREQUENCY PORT|NET <name> <value> <unit>")
        try:
            value = float(words[3])
        except ValueError:
            raise Fatal(f"{where}: cannot parse frequency '{words[3]}'")
        scale = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}[words[4].upper()]
        if words[1] == "PORT":
            constraints.frequency[unquote(words[2], where)] = value * scale
    elif verb == "SYSCONFIG":
        constraints.sysconfig.update(settings(words[1:], SYSCONFIG_KEYS, where))
    elif verb == "BLOCK":
        if len(words) != 2 or words[1] not in ("ASYNCPATHS", "RESETPATHS"):
            raise Fatal(f"{where}: expected BLOCK ASYNCPATHS or BLOCK RESETPATHS")
    else:
        raise Fatal(f"{where}: cannot parse command '{verb}'")


def read_lpf(path, constraints):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Fatal(f"cannot read LPF {path}: {error!r}")

    pending, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            start = number
        pending += " " + line
        while ";" in pending:
            command, pending = pending.split(";", 1)
            if command.split():
                apply_command(constraints, command.split(), f"{path}:{start}")
            start = number
    if pending.strip():
        raise Fatal(f"{path}:{start}: command not closed by ';'")


# CHECKS
def check(balls, constraints, plan):
    found = []

    def fail(rule, message):
        found.append((rule, message))

    placed = {}
    for port, (site, where) in sorted(constraints.sites.items()):
        if port not in PORTS:
            fail("ports", f"{port} ({where}) is not a top-level port")
        elif site not in balls:
            fail("ball", f"{port} is on {site}, which is not a ball of {DEVICE} {PACKAGE}")
        else:
            placed[port] = balls[site]
    for port in sorted(set(constraints.iobuf) - set(PORTS)):
        fail("ports", f"IOBUF for {port}, which is not a top-level port")
    for port in sorted(set(constraints.frequency) - set(PORTS)):
        fail("ports", f"FREQUENCY for {port}, which is not a top-level port")
    for port in PORTS:
        if port not in constraints.sites:
            fail("ports", f"{port} has no ball")
        if "IO_TYPE" not in constraints.iobuf.get(port, {}):
            fail("ports", f"{port} has no IO_TYPE")

    # standards
    standard = {port: constraints.iobuf.get(port, {}).get("IO_TYPE") for port in PORTS}
    for port, wanted in PORTS.items():
        attributes = constraints.iobuf.get(port, {})
        if standard[port] is None:
            continue
        if standard[port] != wanted:
            fail("standard", f"{port} is {standard[port]}, the port table says {wanted}")
        match = LINK_PORT.match(port)
        if match and match.group(2) in ("clk", "data") and attributes.get("DIFFRESISTOR") != "100":
            fail("standard", f"{port} must have the 100 ohm termination (DIFFRESISTOR=100)")
        if match and match.group(2) == "ready" and "DIFFRESISTOR" in attributes:
            fail("standard", f"{port} is an output and takes no DIFFRESISTOR")
    if standard["program_n"] is not None and constraints.iobuf["program_n"].get("OPENDRAIN") != "ON":
        fail("standard", "program_n must be open drain (OPENDRAIN=ON)")

    # ball use, including the N ball of every LVDS port
    owner = {}
    for port, ball in sorted(placed.items()):
        uses = [(ball, port)]
        if standard[port] == "LVDS":
            partner = complement(balls, ball)
            if ball.pio not in TRUE_SIDE:
                fail("true-side", f"{port} is on {ball.name}, PIO {ball.pio}, not the true side (A or C) of a pair")
            elif partner is None:
                fail("true-side", f"{port} is on {ball.name}, whose N side is not bonded in {PACKAGE}")
            if ball.pio in TRUE_SIDE and partner is not None:
                uses.append((partner, f"the N ball of {port}"))
        for used, user in uses:
            if used.name in owner:
                fail("duplicate", f"{used.name} is used by {owner[used.name]} and by {user}")
            else:
                owner[used.name] = user

    # links
    data_banks = {}
    for port, ball in sorted(placed.items()):
        match = LINK_PORT.match(port)
        if not match:
            continue
        link, kind = int(match.group(1)), match.group(2)
        if ball.bank != LINK_BANK.get(link):
            fail("link-bank", f"{port} is on {ball.name} in bank {ball.bank}, link {link} belongs in bank "
                              f"{LINK_BANK.get(link)}")
        if kind == "data":
            data_banks.setdefault(link, set()).add(ball.bank)
        if kind == "clk":
            pair = complement(balls, ball)
            suffix = ball.function[len(f"PCLKT{ball.bank}"):]
            if not (ball.function.startswith(f"PCLKT{ball.bank}_") and pair is not None
                    and pair.function == f"PCLKC{ball.bank}{suffix}"):
                fail("forwarded-clock", f"{port} is on {ball.name} ({ball.function or 'no clock function'}), "
                                        f"not on the PCLKT side of a PCLKT{ball.bank}/PCLKC{ball.bank} pair")
        if kind == "ready" and ball.pio != "A":
            fail("return-pair", f"{port} is on {ball.name}, PIO {ball.pio}; a true LVDS driver exists only on an "
                                f"A/B pair")

    # edge clocks
    # CLKDIVn of a side is fed only by ECLKn of either bank, so a side takes at most two links.
    by_side = {}
    for link, banks in sorted(data_banks.items()):
        if len(banks) != 1:
            fail("edge-clock", f"link {link} data sits in banks {sorted(banks)}; its IDDRX2F would need an edge "
                               f"clock in each")
        elif next(iter(banks)) not in SIDE:
            fail("edge-clock", f"link {link} data sits in bank {next(iter(banks))}, which has no edge clock")
        else:
            bank = next(iter(banks))
            by_side.setdefault(SIDE[bank], []).append((UPPER_FIRST.index(bank), link, bank))
    for side, links in sorted(by_side.items()):
        if len(links) > 2:
            fail("edge-clock", f"links {[link for _, link, _ in links]} share the {side} side, which has two CLKDIVF")
        for index, (_, link, bank) in enumerate(sorted(links)[:2]):
            plan.append(f"link {link}: bank {bank} ECLK{index}, {side} CLKDIV{index}")

    # single-purpose balls
    if "rgmii_rxc" in placed and not placed["rgmii_rxc"].function.startswith("PCLKT"):
        fail("rxc", f"rgmii_rxc is on {placed['rgmii_rxc'].name}, which is not a PCLKT clock input")
    if "osc_clk" in placed:
        ball = placed["osc_clk"]
        if ball.bank != 6 or not re.fullmatch(r"[LU][LR]C_GPLL\dT_IN", ball.function):
            fail("oscillator", f"osc_clk is on {ball.name} in bank {ball.bank} ({ball.function or 'no function'}), "
                               f"not on a bank 6 PLL input")
    for port in sorted(TOP_EDGE_PORTS & set(placed)):
        if placed[port].bank not in (0, 1):
            fail("top-edge", f"{port} is on {placed[port].name} in bank {placed[port].bank}, not bank 0 or 1")
    for port in sorted(BANK_4_PORTS & set(placed)):
        if placed[port].bank != 4:
            fail("bank-4", f"{port} is on {placed[port].name} in bank {placed[port].bank}, not bank 4")
    for port, tokens in FLASH_FUNCTION.items():
        if port in placed:
            ball = placed[port]
            if ball.bank != 8 or not tokens <= set(ball.function.split("/")):
                fail("flash", f"{port} is on {ball.name} ({ball.function or 'no function'}), not the "
                              f"{'/'.join(sorted(tokens))} configuration ball of bank 8")

    # bank voltages
    voltages = {}
    for port, ball in placed.items():
        if standard[port] in STANDARD_VCCIO:
            voltages.setdefault(ball.bank, {}).setdefault(STANDARD_VCCIO[standard[port]], []).append(port)
    for bank, by_voltage in sorted(voltages.items()):
        for voltage, ports in sorted(by_voltage.items()):
            if BANK_VCCIO.get(bank) != voltage:
                fail("vccio", f"bank {bank} runs at {BANK_VCCIO.get(bank)} V but holds {voltage} V standards "
                              f"({', '.join(sorted(ports)[:4])})")
    configured = constraints.sysconfig.get("CONFIG_IOVOLTAGE")
    if configured is not None and configured != str(BANK_VCCIO[8]):
        fail("vccio", f"SYSCONFIG CONFIG_IOVOLTAGE={configured}, bank 8 runs at {BANK_VCCIO[8]} V")

    # input clocks
    for port, wanted in INPUT_CLOCK_MHZ.items():
        given = constraints.frequency.get(port)
        if given is None:
            fail("clocks", f"{port} has no FREQUENCY, the clock plan gives {wanted:g} MHz")
        elif abs(given - wanted) > 1e-6:
            fail("clocks", f"{port} is constrained to {given:g} MHz, the clock plan gives {wanted:g} MHz")

    # frozen pinout
    if pinout_digest(constraints) != FROZEN_PINOUT:
        fail("frozen", "ball or I/O standard differs from the frozen pinout")

    return found


def pinout_digest(constraints):
    lines = []
    for port in sorted(PORTS):
        site = constraints.sites.get(port, ("-", None))[0]
        lines.append(f"{port} {site} {constraints.iobuf.get(port, {}).get('IO_TYPE', '-')}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the chilkoot-agg pinout against the Trellis database.")
    parser.add_argument("lpf", nargs="+", help="LPF files, later ones override earlier ones as in nextpnr")
    parser.add_argument("--db", help=f"Trellis database root (else $TRELLIS_DB, else {DEFAULT_DATABASE})")
    args = parser.parse_args(argv)

    try:
        balls = load_balls(args.db or os.environ.get("TRELLIS_DB") or DEFAULT_DATABASE)
        constraints = Constraints()
        for path in args.lpf:
            read_lpf(path, constraints)
    except Fatal as error:
        print(f"check_pinout: error: {error}", file=sys.stderr)
        return 2

    plan = []
    found = check(balls, constraints, plan)
    for rule, message in found:
        print(f"check_pinout: {rule}: {message}", file=sys.stderr)
    if found:
        print(f"check_pinout: FAIL, {len(found)} violation{'s' if len(found) > 1 else ''}", file=sys.stderr)
        return 1
    for line in sorted(plan):
        print(f"check_pinout: {line}")
    print(f"check_pinout: pass, {len(PORTS)} ports on {len(constraints.sites)} balls of {DEVICE} {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
