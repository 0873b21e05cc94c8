#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

sys.setrecursionlimit(20000)

# Exit status: 0 every crossing within its bound, 1 a miss, 2 the check could not run.
MISS, BROKEN = 1, 2

FLIP_FLOP_INPUTS = {"DI", "M", "CE", "LSR"}
IO_LOGIC_PAD_SIDE = {"PADDI", "DI", "INDD", "IOLDO", "IOLTO", "IOLDOD", "IOLDOI", "IOLTOD", "IOLTOI"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}

# Control pins of the edge clock cells, timed by the clock that they gate or divide.
CLOCK_CONTROLS = {"ECLKSYNCB": ({"STOP"}, "ECLKI"), "CLKDIVF": ({"RST", "ALIGNWD"}, "CLKI")}

# Outputs that start a path without a clock: pads and the PLLs' lock. A path from one of them is
# taken only where a row of the table names it.
UNCLOCKED = {"TRELLIS_IO", "EHXPLLL"}
CLOCK_ONLY = {"DELAYF", "CLKDIVF", "DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "USRMCLK"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC"}
LOGIC = {"TRELLIS_COMB", "TRELLIS_RAMW"}
KNOWN = SEQUENTIAL | LOGIC | UNCLOCKED | CLOCK_ONLY

KINDS = {"gray", "bus", "sync", "reset", "ram", "enable"}

# The RGMII receive budget of the specification assumes this insertion delay from the RXC ball to
# the clock pin of every receive IDDRX1F.
RXC_CLOCK = "eth_rx_clk"
RXC_RANGE = (2.6, 3.4)


class Broken(Exception):
    pass


# TABLE
def pattern(text):
    choices = ["^" + ".*".join(re.escape(part) for part in choice.split("*")) + "$"
               for choice in text.split("|")]
    return re.compile("|".join(choices))


def read_table(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise Broken("cannot read table %s: %s" % (path, error))
    table = {"clocks": {}, "instances": {}, "unhooked": [], "rows": []}
    widths = {"clocks": (2,), "instances": (2, 3), "unhooked": (2,), "crossings": (8,)}
    section = None
    for line_number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        heading = re.fullmatch(r"\[(clocks|instances|unhooked|crossings)(?: (\w+))?\]", line)
        if heading:
            section = heading.groups()
            if section[0] == "clocks" and section[1] is None:
                raise Broken("%s:%d: a clock section names its scope" % (path, line_number))
            continue
        fields = line.split()
        if section is None or len(fields) not in widths[section[0]]:
            raise Broken("%s:%d: cannot read this line" % (path, line_number))
        if section[0] == "clocks":
            table["clocks"].setdefault(section[1], []).append((pattern(fields[0]), fields[1]))
        elif section[0] == "unhooked":
            table["unhooked"].append((pattern(fields[0]), fields[1]))
        elif section[0] == "instances":
            count = int(fields[2]) if len(fields) == 3 else 1
            table["instances"][fields[0]] = (fields[1], count)
        else:
            name, kind, unit, source_clock, destination_clock, bound, source, destination = fields
            if kind not in KINDS:
                raise Broken("%s:%d: unknown kind '%s'" % (path, line_number, kind))
            if (bound == "none") != (kind == "ram"):
                raise Broken("%s:%d: a RAM row has the bound 'none', and only a RAM row" % (path, line_number))
            try:
                bound = None if bound == "none" else float(bound)
            except ValueError:
                raise Broken("%s:%d: bound '%s' is not a number" % (path, line_number, bound))
            if unit != "chip" and unit not in table["instances"]:
                raise Broken("%s:%d: unit %s has no instance line above it" % (path, line_number, unit))
            table["rows"].append({"line": line_number, "name": name, "kind": kind, "unit": unit,
                                  "from": source_clock, "to": destination_clock, "bound": bound,
                                  "source": source, "destination": destination})
    if "chip" not in table["clocks"]:
        raise Broken("%s: no [clocks chip] section" % path)
    return table


# The rows of one run. A whole-chip run takes every row, each unit's rows once for every instance
# of the unit; a unit run takes the unit's own rows, named as in the unit alone or in the harness
# instance that holds it.
def rows_in_scope(table, unit, instance=None):
    rows = []
    for row in table["rows"]:
        if unit:
            if row["unit"] != unit:
                continue
            copies = [(instance + "." if instance else "", None)]
        elif row["unit"] == "chip":
            copies = [("", None)]
        else:
            instance, count = table["instances"][row["unit"]]
            copies = [(instance.replace("[i]", "[%d]" % index) + ".", index) if count > 1
                      else (instance + ".", None) for index in range(count)]
        for prefix, index in copies:
            def place(text):
                return text if index is None else text.replace("[i]", "[%d]" % index)

            def names(text):
                return pattern("|".join(choice if choice == "*" else prefix + choice
                                        for choice in text.split("|")))
            rows.append(dict(row, name=place(row["name"]), source_clock=place(row["from"]),
                             destination_clock=place(row["to"]), source_match=names(row["source"]),
                             destination_match=names(row["destination"]), paths=[]))
    return rows


# NETLIST
# Names that synthesis made up from a neighbouring net come last, the shortest of the rest first.
def alias_order(name):
    made_up = any(token in name for token in ("_LUT4_", "_TRELLIS_FF", "_CCU2C_", "$"))
    return (made_up, len(name), name)


def number(text):
    text = str(text).strip()
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


class Netlist:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                design = json.load(handle)
            top = next(iter(design["modules"].values()))
            self.cells = top["cells"]
            netnames = top["netnames"]
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise Broken("cannot read design %s: %s" % (path, error))
        self.names = {}
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or not net.get("hide_name")
                                             and len(name) < len(self.names[bit])):
                    self.names[bit] = name
        self.bits = {name: bit for bit, name in self.names.items()}
        self.aliases = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if len(bits) == 1 and isinstance(bits[0], int) and directions.get(port) == "output":
                    self.driver[bits[0]] = (name, port)

    # Every public name that synthesis gave the net of a bit, because nextpnr keeps only one.
    def add_aliases(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                design = json.load(handle)
            top = next(module for module in design["modules"].values()
                       if number(module.get("attributes", {}).get("top", 0)))
        except (OSError, ValueError, StopIteration) as error:
            raise Broken("cannot read netlist %s: %s" % (path, error))
        by_bit = collections.defaultdict(list)
        positions = {}
        for name, net in top["netnames"].items():
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                label = name if len(bits) == 1 and offset == 0 else "%s[%d]" % (name, position)
                positions[label] = bit
                if not net.get("hide_name"):
                    by_bit[bit].append(label)
        # nextpnr renames the net of a top-level port when it puts a pad on it.
        for bit, name in self.names.items():
            found = positions.get(re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name))
            if found is not None:
                self.aliases[bit] = sorted(set(by_bit[found]) | {name}, key=alias_order)

    def labels(self, bit):
        return self.aliases.get(bit) or [self.names.get(bit, "?")]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def parameter(self, cell, key, default=""):
        return str(self.cells[cell].get("parameters", {}).get(key, default)).strip()

    def inputs(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        return [port for port, direction in directions.items()
                if direction == "input" and self.net(cell, port) is not None]

    # The names under which a pin's cell is matched: the cell, and every name of its output.
    def names_of(self, cell, port=None):
        found = [cell]
        output = port or {"TRELLIS_FF": "Q"}.get(self.cells[cell]["type"])
        if output is not None and self.net(cell, output) is not None:
            found = self.labels(self.net(cell, output)) + found
        return found


# CLOCKING
# The clock pin that times each pin, after the timing model of nextpnr-ecp5. With delays the
# model is checked against nextpnr's own timing checks in the SDF.
def pin_clock(netlist, cell, port, output):
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        return "CLK" if (output and port == "Q") or (not output and port in FLIP_FLOP_INPUTS) else None
    if kind == "TRELLIS_COMB":
        if not output and netlist.parameter(cell, "MODE") == "DPRAM" and \
                port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return "WCK"
        return None
    if kind == "DP16KD":
        if port.startswith("CLK"):
            return None
        wide_read = number(netlist.parameter(cell, "DATA_WIDTH_B", "18")) == 36
        if output:
            return "CLKB" if wide_read or port.startswith("DOB") else "CLKA"
        if wide_read and port.startswith("DIB"):
            return "CLKA"
        return "CLK" + port.rstrip("0123456789")[-1]
    if kind == "MULT18X18D":
        if port.startswith("CLK"):
            return None
        group = port.rstrip("0123456789")
        setting = "NONE" if output or group not in ("A", "B", "C") else \
            netlist.parameter(cell, "REG_INPUT%s_CLK" % group, "NONE")
        if setting == "NONE":
            setting = netlist.parameter(cell, "REG_OUTPUT_CLK", "NONE")
        return None if setting == "NONE" else setting
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return None if port in ("CLK", "ECLK") or port in IO_LOGIC_PAD_SIDE else "CLK"
    if kind in CLOCK_CONTROLS:
        pins, clock_pin = CLOCK_CONTROLS[kind]
        return clock_pin if not output and port in pins else None
    return None


class Clocks:
    def __init__(self, netlist, table, unit):
        self.netlist = netlist
        self.map = table["clocks"].get(unit or "chip")
        self.unhooked = [] if unit else table["unhooked"]
        if self.map is None:
            raise Broken("the table has no [clocks %s] section" % unit)
        self.cache = {}

    def root(self, bit):
        seen = set()
        while bit in self.netlist.driver and bit not in seen:
            seen.add(bit)
            cell, port = self.netlist.driver[bit]
            kind = self.netlist.cells[cell]["type"]
            if kind not in CLOCK_BUFFERS or port != CLOCK_BUFFERS[kind][1]:
                break
            bit = self.netlist.net(cell, CLOCK_BUFFERS[kind][0])
        return bit

    def name(self, bit):
        if bit not in self.cache:
            net = self.netlist.names.get(self.root(bit), str(bit))
            found = [clock for expression, clock in self.map if expression.match(net)]
            if len(found) != 1:
                raise Broken("clock net %s matches %d entries of the clock table" % (net, len(found)))
            self.cache[bit] = found[0]
        return self.cache[bit]

    # The clock of a pin, None for a pin without one, or False for a pin whose clock input is
    # not connected and that the table does not name as unhooked.
    def of(self, cell, port, output):
        clock_pin = pin_clock(self.netlist, cell, port, output)
        if clock_pin is None:
            return None
        bit = self.netlist.net(cell, clock_pin)
        if bit is not None:
            return self.name(bit)
        named = [clock for expression, clock in self.unhooked if expression.match(cell)]
        return named[0] if len(named) == 1 else False


# DELAYS
# nextpnr's SDF: INTERCONNECT for every routed connection, IOPATH for every arc through a cell
# and from a clock pin to a registered output, SETUPHOLD naming the clock pin of every registered
# input. Every figure is the maximum of the triple, in picoseconds.
NAME = r"((?:\\.|[^\s()\\])+)"
TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    cut = max(index for index, character in enumerate(text)
              if character == "/" and (index == 0 or text[index - 1] != "\\"))
    return unescape(text[:cut]), unescape(text[cut + 1:])


class Delays:
    def __init__(self, path):
        self.wire = {}
        self.arcs = collections.defaultdict(dict)
        self.checks = collections.defaultdict(dict)
        interconnect = re.compile(r"\(INTERCONNECT %s %s %s %s\)$" % (NAME, NAME, TRIPLE, TRIPLE))
        iopath = re.compile(r"\(IOPATH %s %s %s %s\)$" % (NAME, NAME, TRIPLE, TRIPLE))
        check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) %s\) \((?:posedge|negedge) %s\) %s %s\)$"
                           % (NAME, NAME, TRIPLE, TRIPLE))
        instance = re.compile(r"\(INSTANCE ?%s?\)$" % NAME)
        plain = re.compile(r"\)|\((DELAYFILE|SDFVERSION \"3\.0\"|DESIGN \"\w+\"|VENDOR \"nextpnr\"|"
                           r"PROGRAM \"nextpnr\"|DIVIDER /|CELL|CELLTYPE \"\w+\"|DELAY|ABSOLUTE|"
                           r"TIMINGCHECK)\)?$")
        cell = None
        try:
            handle = open(path, encoding="utf-8")
        except OSError as error:
            raise Broken("cannot read SDF %s: %s" % (path, error))
        with handle:
            for line_number, line in enumerate(handle, 1):
                line = line.strip()
                found = interconnect.match(line)
                if found:
                    source, sink = split_pin(found.group(1)), split_pin(found.group(2))
                    self.wire[sink] = (source, self.maximum(found.groups()[2:8]))
                    continue
                found = iopath.match(line)
                if found:
                    self.arcs[cell][(unescape(found.group(1)), unescape(found.group(2)))] = \
                        self.maximum(found.groups()[2:8])
                    continue
                found = check.match(line)
                if found:
                    self.checks[cell][unescape(found.group(1))] = unescape(found.group(2))
                    continue
                found = instance.match(line)
                if found:
                    cell = unescape(found.group(1) or "")
                    continue
                if line == "(TIMESCALE 1ps)":
                    continue
                if line.startswith("(TIMESCALE"):
                    raise Broken("%s:%d: the check reads picoseconds only" % (path, line_number))
                if not plain.match(line):
                    raise Broken("%s:%d: cannot read this line" % (path, line_number))
        if not self.wire:
            raise Broken("%s holds no routed connection" % path)

    @staticmethod
    def maximum(values):
        figures = [float(value) for value in values if value not in ("", None)]
        if not figures:
            raise Broken("SDF delay without a figure")
        return max(figures) / 1000.0

    def net(self, cell, port):
        if (cell, port) not in self.wire:
            raise Broken("the SDF has no routed delay into %s/%s" % (cell, port))
        return self.wire[(cell, port)][1]


# STRUCTURE
# Each net gets the set of clocks that reach it through logic cells alone (None for a pad or a
# lock), and only the cones that reach a destination from another clock are walked for their
# sources. With delays the logic arcs are those of the SDF, so every path found has a figure.
class Structure:
    def __init__(self, netlist, clocks, delays=None):
        self.netlist = netlist
        self.clocks = clocks
        self.delays = delays
        self.memo = {}
        self.arrival_memo = {}
        for name, cell in netlist.cells.items():
            if cell["type"] not in KNOWN:
                raise Broken("cell %s has type %s, which the check does not know" % (name, cell["type"]))

    def through(self, cell, port):
        kind = self.netlist.cells[cell]["type"]
        if kind == "MULT18X18D" and self.netlist.parameter(cell, "REG_OUTPUT_CLK", "NONE") != "NONE":
            return []
        if kind not in LOGIC and kind != "MULT18X18D":
            return []
        found = []
        for other in self.netlist.inputs(cell):
            if other == "WCK" or pin_clock(self.netlist, cell, other, False) is not None:
                continue
            if self.delays is not None:
                delay = self.delays.arcs.get(cell, {}).get((other, port))
                if delay is None:
                    continue
            else:
                delay = 0.0
            found.append((other, delay))
        return found

    def start(self, bit):
        if bit not in self.netlist.driver:
            return []
        cell, port = self.netlist.driver[bit]
        kind = self.netlist.cells[cell]["type"]
        clock = self.clocks.of(cell, port, True)
        starts = []
        if clock:
            starts.append((cell, port, clock, pin_clock(self.netlist, cell, port, True)))
        elif kind in UNCLOCKED:
            starts.append((cell, port, None, None))
        if kind == "TRELLIS_COMB" and port == "F" and self.netlist.parameter(cell, "MODE") == "DPRAM":
            wck = self.netlist.net(cell, "WCK")
            if wck is not None:
                starts.append((cell, port, self.clocks.name(wck), "WCK"))
        return starts

    def reaching(self, bit):
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            cell_port = self.netlist.driver.get(current)
            inner = [self.netlist.net(cell_port[0], other) for other, _ in self.through(*cell_port)] \
                if cell_port else []
            if not expanded:
                self.memo[current] = None
                stack.append((current, True))
                stack.extend((other, False) for other in inner if other not in self.memo)
                continue
            found = {start[2] for start in self.start(current)}
            for other in inner:
                found |= self.memo.get(other) or frozenset()
            self.memo[current] = frozenset(found)
        return self.memo[bit] or frozenset()

    def clock_to_output(self, cell, port, clock_pin):
        if self.delays is None:
            return 0.0
        if clock_pin is None:
            return self.delays.arcs.get(cell, {}).get(("B", port), 0.0) \
                if self.netlist.cells[cell]["type"] == "TRELLIS_IO" else 0.0
        delay = self.delays.arcs.get(cell, {}).get((clock_pin, port))
        if delay is None:
            raise Broken("the SDF has no clock-to-output arc %s to %s of %s" % (clock_pin, port, cell))
        return delay

    # The longest path from each source of the wanted clocks to the output that drives bit, as
    # (total, clock to output, logic, routing, logic cells, source).
    def arrivals(self, bit, wanted):
        key = (bit, wanted)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        self.arrival_memo[key] = {}
        found = {}
        for cell, port, clock, clock_pin in self.start(bit):
            if clock in wanted:
                output = self.clock_to_output(cell, port, clock_pin)
                found[(cell, port, clock)] = (output, output, 0.0, 0.0, 0)
        if bit in self.netlist.driver:
            cell, port = self.netlist.driver[bit]
            for other, arc in self.through(cell, port):
                inner = self.netlist.net(cell, other)
                if not wanted & self.reaching(inner):
                    continue
                wire = self.delays.net(cell, other) if self.delays else 0.0
                for source, (total, output, logic, routing, levels) in self.arrivals(inner, wanted).items():
                    candidate = (total + wire + arc, output, logic + arc, routing + wire, levels + 1)
                    if source not in found or candidate[0] > found[source][0]:
                        found[source] = candidate
        self.arrival_memo[key] = found
        return found

    def crossings(self):
        found, unclocked_pins = [], []
        for name in self.netlist.cells:
            for port in self.netlist.inputs(name):
                clock = self.clocks.of(name, port, False)
                if clock is None:
                    continue
                bit = self.netlist.net(name, port)
                foreign = self.reaching(bit) - {clock}
                if not foreign:
                    continue
                if clock is False:
                    unclocked_pins.append((name, port))
                    continue
                if self.delays is not None:
                    expected = pin_clock(self.netlist, name, port, False)
                    seen = self.delays.checks.get(name, {}).get(port)
                    if seen is not None and seen != expected:
                        raise Broken("nextpnr times %s/%s against %s, the check against %s"
                                     % (name, port, seen, expected))
                wire = self.delays.net(name, port) if self.delays else 0.0
                for (source, source_port, source_clock), (total, output, logic, routing, levels) in \
                        self.arrivals(bit, frozenset(foreign)).items():
                    found.append({"source": source, "source_port": source_port, "from": source_clock,
                                  "destination": name, "port": port, "to": clock,
                                  "delay": total + wire, "output": output, "logic": logic,
                                  "routing": routing + wire, "levels": levels})
        return found, unclocked_pins


# NEXTPNR'S OWN FIGURES
# The longest arrivals that nextpnr's timer found at each endpoint from each other clock, from the
# detailed net timings of its report. The report can list an endpoint twice with different
# figures, one of them longer than the routed critical path allows, so each endpoint keeps all of
# them and agrees when one matches.
def timer_arrivals(path, netlist, clocks):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Broken("cannot read report %s: %s" % (path, error))
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        raise Broken("report %s has no detailed_net_timings section (--detailed-timing-report)" % path)

    def clock_of(event):
        if event == "<async>":
            return None
        found = re.fullmatch(r"(posedge|negedge) (.+)", event)
        if not found or found.group(2) not in netlist.bits:
            raise Broken("report event '%s' names no net of the design" % event)
        return clocks.name(netlist.bits[found.group(2)])

    arrivals = {}
    try:
        for net in timings:
            launch = clock_of(net["event"])
            for endpoint in net["endpoints"]:
                capture = clock_of(endpoint["event"])
                if launch is None or capture is None or launch == capture:
                    continue
                key = (endpoint["cell"], endpoint["port"], launch)
                arrivals.setdefault(key, set()).add(float(endpoint["delay"][1]))
    except (KeyError, TypeError, IndexError, ValueError) as error:
        raise Broken("report %s: unreadable net timing entry (%s)" % (path, error))
    return arrivals


# RXC INSERTION DELAY
# The figure from the ball to each receive IDDRX1F, and the parts of the path that nextpnr's model
# leaves without a delay (a pad buffer without an arc, a zero clock buffer or clock net).
def rxc_insertion(netlist, clocks, delays):
    figures, unmodelled = [], set()
    for name, cell in netlist.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC") or "IDDRX1" not in netlist.parameter(name, "MODE"):
            continue
        bit = netlist.net(name, "CLK")
        if bit is None or clocks.name(bit) != RXC_CLOCK:
            continue
        total, pin, route = 0.0, (name, "CLK"), [name]
        while True:
            wire = delays.net(*pin)
            total += wire
            driver, driver_port = netlist.driver[netlist.net(*pin)]
            kind = netlist.cells[driver]["type"]
            if wire == 0.0:
                unmodelled.add("the clock net from %s" % driver)
            route.append(driver)
            if kind == "TRELLIS_IO":
                arc = delays.arcs.get(driver, {}).get(("B", driver_port))
                if arc is None:
                    unmodelled.add("the input buffer of %s" % driver)
                total += arc or 0.0
                break
            if kind not in CLOCK_BUFFERS or driver_port != CLOCK_BUFFERS[kind][1]:
                raise Broken("RXC reaches %s through %s, a %s" % (name, driver, kind))
            arc = delays.arcs.get(driver, {}).get(CLOCK_BUFFERS[kind])
            if not arc:
                unmodelled.add("the clock buffer %s" % driver)
            total += arc or 0.0
            pin = (driver, CLOCK_BUFFERS[kind][0])
        figures.append((total, route))
    if not figures:
        raise Broken("no receive IDDRX1F on %s in the design" % RXC_CLOCK)
    return sorted(figures), sorted(unmodelled)


# REPORT
def matching_row(rows, netlist, path):
    sources = netlist.names_of(path["source"], path["source_port"])
    destinations = netlist.names_of(path["destination"])
    for row in rows:
        if row["source_clock"] != (path["from"] or "none") or row["destination_clock"] != path["to"]:
            continue
        if any(row["source_match"].match(name) for name in sources) and \
                any(row["destination_match"].match(name) for name in destinations):
            return row
    return None


def describe(netlist, path):
    source = netlist.names_of(path["source"], path["source_port"])[0]
    destination = netlist.names_of(path["destination"])[0]
    return "%s -> %s.%s" % (source, destination, path["port"])


def main():
    parser = argparse.ArgumentParser(
        description="Check every clock crossing of a placed and routed design against its bound.")
    parser.add_argument("design", help="design written by nextpnr (--write)")
    parser.add_argument("--table", required=True, help="crossing table")
    parser.add_argument("--netlist", help="synthesized netlist, for the names that nextpnr drops")
    parser.add_argument("--sdf", help="nextpnr's SDF of the routed design; without it the check "
                        "matches the crossings with the table and measures nothing")
    parser.add_argument("--report", help="nextpnr report with --detailed-timing-report, compared "
                        "with the figures taken from the SDF")
    parser.add_argument("--unit", help="out-of-context unit: only its own rows count")
    parser.add_argument("--instance", help="instance path of the unit, when a harness holds it")
    parser.add_argument("--rxc", action="store_true", help="measure the RXC insertion delay (on by "
                        "default for the whole chip)")
    parser.add_argument("--paths", help="file for every path found, one a line")
    arguments = parser.parse_args()

    status = 0
    try:
        table = read_table(arguments.table)
        rows = rows_in_scope(table, arguments.unit, arguments.instance)
        netlist = Netlist(arguments.design)
        if arguments.netlist:
            netlist.add_aliases(arguments.netlist)
        clocks = Clocks(netlist, table, arguments.unit)
        delays = Delays(arguments.sdf) if arguments.sdf else None
        if arguments.report and not delays:
            raise Broken("the comparison with nextpnr's timer needs the SDF")
        structure = Structure(netlist, clocks, delays)
        paths, unclocked_pins = structure.crossings()
        timer = timer_arrivals(arguments.report, netlist, clocks) if arguments.report else None
        rxc = rxc_insertion(netlist, clocks, delays) if delays and (arguments.rxc or not arguments.unit) \
            else None
    except Broken as error:
        print("crossings: %s" % error, file=sys.stderr)
        return BROKEN

    scope = "unit %s" % arguments.unit if arguments.unit else "whole chip"
    measured = delays is not None
    print("Clock crossings, %s: %d paths between clocks, %d rows" % (scope, len(paths), len(rows)))
    if measured:
        print("Each figure is the longest routed path from the source's clock pin to the destination "
              "pin: clock-to-output, every logic cell and every net delay, from nextpnr's SDF.")
        print("It leaves out the insertion delay and skew of both clocks and the setup time.")
    else:
        print("No SDF: the crossings are matched with the table and not measured.")

    unmatched, ignored = [], 0
    for path in paths:
        row = matching_row(rows, netlist, path)
        if row is not None:
            row["paths"].append(path)
        elif path["from"] is None:
            ignored += 1
        else:
            unmatched.append(path)

    # TIMER COMPARISON
    disagreements, untimed = [], 0
    if timer is not None:
        mine = {}
        for path in paths:
            if path["from"] is None:
                continue
            key = (path["destination"], path["port"], path["from"])
            mine[key] = max(mine.get(key, 0.0), path["delay"])
        for key, figures in timer.items():
            shown = " or ".join("%.3f" % figure for figure in sorted(figures))
            if key not in mine:
                disagreements.append("nextpnr's timer has %s/%s from %s at %s ns, which the walk did not find"
                                     % (key[0], key[1], key[2], shown))
            elif all(abs(mine[key] - figure) > 0.002 for figure in figures):
                disagreements.append("nextpnr's timer has %s/%s from %s at %s ns, the SDF %.3f ns"
                                     % (key[0], key[1], key[2], shown, mine[key]))
        untimed = sum(1 for key in mine if key not in timer)

    # ROWS
    print()
    print("  %-26s %-12s %-12s %5s %8s %8s %8s  %s" % ("crossing", "from", "to", "paths", "worst",
                                                      "bound", "margin", ""))
    failures = []
    for row in rows:
        worst = max(row["paths"], key=lambda path: path["delay"]) if row["paths"] else None
        if row["kind"] == "ram":
            verdict = "FAIL" if row["paths"] else "PASS"
            if row["paths"]:
                failures.append("%s: %d fabric paths, and the RAM allows none (line %d)"
                                % (row["name"], len(row["paths"]), row["line"]))
        elif worst is None:
            verdict = "FAIL"
            failures.append("%s: no path matches this row (line %d)" % (row["name"], row["line"]))
        elif measured and worst["delay"] > row["bound"]:
            verdict = "FAIL"
            over = [path for path in row["paths"] if path["delay"] > row["bound"]]
            failures.append("%s: %d of %d paths over %.2f ns, worst %.3f ns %s"
                            % (row["name"], len(over), len(row["paths"]), row["bound"], worst["delay"],
                               describe(netlist, worst)))
        else:
            verdict = "PASS" if measured else "found"
        bound = "none" if row["bound"] is None else "%.2f" % row["bound"]
        figure = "%.3f" % worst["delay"] if worst and measured else "-"
        margin = "%.3f" % (row["bound"] - worst["delay"]) if worst and measured and row["bound"] else "-"
        print("  %-26s %-12s %-12s %5d %8s %8s %8s  %s" % (row["name"], row["source_clock"],
                                                          row["destination_clock"], len(row["paths"]),
                                                          figure, bound, margin, verdict))
        if worst and measured and row["kind"] != "ram":
            print("    worst: %s, %.3f ns clock-to-output, %d logic cells %.3f ns, routing %.3f ns"
                  % (describe(netlist, worst), worst["output"], worst["levels"], worst["logic"],
                     worst["routing"]))

    shown = 12
    for path in unmatched[:shown]:
        failures.append("unlisted crossing %s to %s: %s" % (path["from"], path["to"], describe(netlist, path)))
    if len(unmatched) > shown:
        failures.append("%d more unlisted crossing paths%s" % (len(unmatched) - shown,
                                                               ", see %s" % arguments.paths if arguments.paths else ""))
    for cell, port in unclocked_pins:
        failures.append("%s/%s is reached from another clock, and its clock input is not connected"
                        % (cell, port))
    print()
    if ignored:
        print("Paths from pins and PLL lock outputs that no row names, not checked: %d" % ignored)
    if timer is not None:
        print("Compared with nextpnr's timer: %d endpoints agree, %d differ, %d not timed by nextpnr"
              % (len(timer) - len(disagreements), len(disagreements), untimed))
    if rxc is not None:
        (figures, unmodelled), broken_rxc = rxc, False
        low, high = figures[0][0], figures[-1][0]
        if unmodelled:
            verdict, broken_rxc = "NOT MEASURED", True
        else:
            verdict = "PASS" if RXC_RANGE[0] <= low and high <= RXC_RANGE[1] else "FAIL"
        print("RXC insertion delay to the %d receive IDDRX1F: %.3f to %.3f ns against %.1f to %.1f ns %s"
              % (len(figures), low, high, RXC_RANGE[0], RXC_RANGE[1], verdict))
        print("  pad input buffer, clock buffers and clock nets from nextpnr's SDF, %s"
              % " <- ".join(figures[-1][1]))
        if unmodelled:
            print("  nextpnr gives no delay to %s, so the figure is not the insertion delay"
                  % ", ".join(unmodelled))
            disagreements.append("the RXC insertion delay cannot be measured from nextpnr's model")
        elif verdict == "FAIL":
            failures.append("RXC insertion delay %.3f to %.3f ns is outside %.1f to %.1f ns"
                            % (low, high, RXC_RANGE[0], RXC_RANGE[1]))
    elif measured:
        print("RXC insertion delay: not part of this run (no RXC ball in %s)" % scope)

    if arguments.paths:
        with open(arguments.paths, "w", encoding="utf-8") as handle:
            for path in sorted(paths, key=lambda path: -path["delay"]):
                row = matching_row(rows, netlist, path)
                handle.write("%s\t%s\t%s\t%.3f\t%d\t%s\n" % (row["name"] if row else "-", path["from"],
                                                              path["to"], path["delay"], path["levels"],
                                                              describe(netlist, path)))

    for line in disagreements:
        print("crossings: %s" % line, file=sys.stderr)
    for line in failures:
        print("crossings: %s" % line, file=sys.stderr)
    if disagreements:
        status = BROKEN
    elif failures:
        status = MISS
    print("Crossing check: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
