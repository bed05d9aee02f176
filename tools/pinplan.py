#!/usr/bin/env python3
"""Pin plan of guiro-mrc: writes and checks constr/guiro_mrc.lpf."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
LPF_PATH = ROOT / "constr" / "guiro_mrc.lpf"
DOC_PATH = ROOT / "doc" / "pins.rst"

# Board supplies
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 4: 3.3, 6: 3.3, 7: 2.5, 8: 3.3}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
EDGE_CLOCK_BANKS = {2, 3, 6, 7}
KNOWN_IOBUF_KEYS = {"IO_TYPE", "SLEWRATE", "DRIVE", "OPENDRAIN", "PULLMODE"}

BANK_CONTENTS = {
    0: "front SDRAM",
    1: "front SDRAM",
    2: "back sensor",
    3: "back SDRAM, ref_clk",
    4: "back SDRAM",
    6: "USB FIFO bridge",
    7: "front sensor",
    8: "SPI flash, PROGRAMN drive",
}

FREQUENCIES = [
    ("PORT", "ref_clk", 25.0),
    ("NET", "core_clk", 90.0),
    ("NET", "loop_clk", 78.75),
    ("PORT", "front_rx_clk", 40.0),
    ("NET", "front_eclk", 140.0),
    ("NET", "front_sclk", 40.0),
    ("PORT", "back_rx_clk", 40.0),
    ("NET", "back_eclk", 140.0),
    ("NET", "back_sclk", 40.0),
    ("NET", "sdram_clk", 133.33),
    ("NET", "sdram_clk_shift", 133.33),
    ("PORT", "ft_clk", 100.0),
    ("NET", "osc_clk", 11.2),
]

# The configuration ports stay off after wake-up so that the bank 8 pins
# remain user I/O. CONFIG_IOVOLTAGE sets the bank 8 supply.
SYSCONFIG = [
    ("MASTER_SPI_PORT", "DISABLE"),
    ("SLAVE_SPI_PORT", "DISABLE"),
    ("SLAVE_PARALLEL_PORT", "DISABLE"),
    ("CONFIG_IOVOLTAGE", "3.3"),
]

FAST_OUTPUT = {"SLEWRATE": "FAST", "DRIVE": "8"}


class Port:
    def __init__(self, name, direction, width, standard, interface, attributes=None):
        self.name = name
        self.direction = direction
        self.width = width
        self.standard = standard
        self.interface = interface
        if attributes is None:
            attributes = FAST_OUTPUT if direction != "in" and standard == "LVCMOS33" else {}
        self.attributes = dict(attributes)

    def bits(self):
        if self.width == 1:
            return [self.name]
        return [f"{self.name}[{index}]" for index in range(self.width)]


def sdram_ports(side):
    prefix = f"{side}_sdram_"
    interface = f"{side} SDRAM"
    ports = [Port(prefix + name, "out", 1, "LVCMOS33", interface)
             for name in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n")]
    ports += [
        Port(prefix + "ba", "out", 2, "LVCMOS33", interface),
        Port(prefix + "a", "out", 13, "LVCMOS33", interface),
        Port(prefix + "dqm", "out", 4, "LVCMOS33", interface),
        Port(prefix + "dq", "inout", 32, "LVCMOS33", interface),
    ]
    return ports


def sensor_ports(side):
    interface = f"{side} sensor"
    return [
        Port(f"{side}_rx_clk", "in", 1, "LVDS", interface),
        Port(f"{side}_rx_data", "in", 4, "LVDS", interface),
    ]


PORTS = (
    [Port("ref_clk", "in", 1, "LVCMOS33", "reference")]
    + sensor_ports("front")
    + sensor_ports("back")
    + sdram_ports("front")
    + sdram_ports("back")
    + [
        Port("ft_clk", "in", 1, "LVCMOS33", "bridge"),
        Port("ft_data", "inout", 32, "LVCMOS33", "bridge"),
        Port("ft_be", "inout", 4, "LVCMOS33", "bridge"),
        Port("ft_txe_n", "in", 1, "LVCMOS33", "bridge"),
        Port("ft_rxf_n", "in", 1, "LVCMOS33", "bridge"),
        Port("ft_wr_n", "out", 1, "LVCMOS33", "bridge"),
        Port("ft_rd_n", "out", 1, "LVCMOS33", "bridge"),
        Port("ft_oe_n", "out", 1, "LVCMOS33", "bridge"),
        Port("ft_siwu_n", "out", 1, "LVCMOS33", "bridge"),
        Port("ft_reset_n", "out", 1, "LVCMOS33", "bridge"),
        Port("ft_wakeup_n", "inout", 1, "LVCMOS33", "bridge"),
        Port("ft_gpio", "inout", 2, "LVCMOS33", "bridge"),
        Port("flash_cs_n", "out", 1, "LVCMOS33", "flash"),
        Port("flash_mosi", "out", 1, "LVCMOS33", "flash"),
        Port("flash_miso", "in", 1, "LVCMOS33", "flash"),
        Port("flash_wp_n", "out", 1, "LVCMOS33", "flash", {}),
        Port("flash_hold_n", "out", 1, "LVCMOS33", "flash", {}),
        Port("programn_out", "out", 1, "LVCMOS33", "flash", {"OPENDRAIN": "ON"}),
    ]
)
PORT_BY_BIT = {bit: port for port in PORTS for bit in port.bits()}

# Pins tied to a pin function
FIXED_FUNCTIONS = {
    "ref_clk": "LRC_GPLL0T_IN",
    "front_rx_clk": "ULC_GPLL0T_IN",
    "back_rx_clk": "URC_GPLL0T_IN",
    "ft_clk": "PCLKT6_1",
    "flash_cs_n": "SN/CSN",
    "flash_mosi": "D0/MOSI/IO0",
    "flash_miso": "D1/MISO/IO1",
    "flash_wp_n": "D2/IO2",
    "flash_hold_n": "D3/IO3",
    "programn_out": "D7/IO7",
}

# We leave the complement of the ref_clk pin idle to keep SDRAM edges off
# the clock's pair, and the LL PLL input free so ref_clk can move beside the
# core PLL if the board prefers it there.
KEEP_FREE = {"LRC_GPLL0C_IN", "LLC_GPLL0T_IN"}

INTERFACE_BANKS = {
    "reference": None,
    "front sensor": {7},
    "back sensor": {2},
    "front SDRAM": {0, 1},
    "back SDRAM": {3, 4},
    "bridge": {6},
    "flash": {8},
}


class Pin:
    def __init__(self, name, bank, row, column, pio, function):
        self.name = name
        self.bank = bank
        self.row = row
        self.column = column
        self.pio = pio
        self.function = function

    def is_clock_input(self):
        return bool(re.search(r"PCLK|GPLL", self.function))


class PlanError(Exception):
    pass


def load_pins(database):
    if not database.is_file():
        raise PlanError(f"Trellis database {database} not found")
    data = json.loads(database.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {database}")
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in data["pio_metadata"]}
    pins = {}
    for name, location in data["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError(f"pin {name} has no PIO metadata in {database}")
        entry = metadata[key]
        pins[name] = Pin(name, entry["bank"], key[0], key[1], key[2], entry.get("function", ""))
    return pins


def die_pio_counts(database):
    data = json.loads(database.read_text())
    counts = {}
    for entry in data["pio_metadata"]:
        counts[entry["bank"]] = counts.get(entry["bank"], 0) + 1
    return counts


def bank_edge(pins, bank):
    rows = {pin.row for pin in pins.values() if pin.bank == bank}
    columns = {pin.column for pin in pins.values() if pin.bank == bank}
    if rows == {0}:
        return "top"
    if rows == {max(pin.row for pin in pins.values())}:
        return "bottom"
    if columns == {0}:
        return "left"
    if columns == {max(pin.column for pin in pins.values())}:
        return "right"
    raise PlanError(f"bank {bank} is not on one edge of the die")


def partner(pins, pin):
    mate = {"A": "B", "C": "D"}.get(pin.pio)
    for other in pins.values():
        if (other.row, other.column, other.pio) == (pin.row, pin.column, mate):
            return other
    return None


def top_edge(pins, bank):
    return sorted(bank_pins(pins, bank), key=lambda pin: (pin.column, pin.pio))


def bank_pins(pins, bank, reverse=False):
    chosen = [pin for pin in pins.values() if pin.bank == bank]
    chosen.sort(key=lambda pin: (-pin.row if reverse else pin.row, pin.column, pin.pio))
    return chosen


def pin_by_function(pins, function):
    found = [pin for pin in pins.values() if pin.function == function]
    if len(found) != 1:
        raise PlanError(f"expected one pin with function {function}, found {len(found)}")
    return found[0]


def take(candidates, count, used, label):
    # Plain pins first, then clock inputs in edge order, so spares keep clock functions
    free = [pin for pin in candidates if pin.name not in used and pin.function not in KEEP_FREE]
    plain = [pin for pin in free if not pin.is_clock_input()]
    clocked = [pin for pin in free if pin.is_clock_input()]
    if len(plain) + len(clocked) < count:
        raise PlanError(f"{label} needs {count} pins, only {len(plain) + len(clocked)} free")
    chosen = {pin.name for pin in (plain + clocked)[:count]}
    return [pin for pin in candidates if pin.name in chosen]


def sdram_signal_order(side):
    prefix = f"{side}_sdram_"
    command = [prefix + name for name in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n")]
    command += [f"{prefix}ba[{index}]" for index in range(2)]
    command += [f"{prefix}a[{index}]" for index in range(13)]
    data = []
    for lane in range(4):
        data += [f"{prefix}dq[{8 * lane + bit}]" for bit in range(8)]
        data.append(f"{prefix}dqm[{lane}]")
    return command, data


def bridge_signal_order():
    order = ["ft_txe_n", "ft_rxf_n", "ft_wr_n", "ft_rd_n", "ft_oe_n"]
    order += [f"ft_be[{index}]" for index in range(4)]
    order += [f"ft_data[{index}]" for index in range(32)]
    order += ["ft_siwu_n", "ft_wakeup_n", "ft_reset_n", "ft_gpio[0]", "ft_gpio[1]"]
    return order


def assign(pins):
    placement = {}
    used = set()

    def place(bit, pin):
        if pin.name in used:
            raise PlanError(f"pin {pin.name} assigned twice")
        placement[bit] = pin
        used.add(pin.name)
        if PORT_BY_BIT[bit].standard == "LVDS":
            used.add(partner(pins, pin).name)

    for bit, function in FIXED_FUNCTIONS.items():
        place(bit, pin_by_function(pins, function))

    # Sensor data pairs
    for side, bank in (("front", 7), ("back", 2)):
        pairs = [pin for pin in bank_pins(pins, bank)
                 if pin.pio == "A" and pin.name not in used and partner(pins, pin)]
        if len(pairs) < 4:
            raise PlanError(f"bank {bank} has {len(pairs)} free A/B pairs, 4 needed")
        for index, pin in enumerate(pairs[:4]):
            place(f"{side}_rx_data[{index}]", pin)

    # Front SDRAM, commands in bank 0 and data in bank 1
    command, data = sdram_signal_order("front")
    for order, candidates in ((command, top_edge(pins, 0)), (data, top_edge(pins, 1))):
        for bit, pin in zip(order, take(candidates, len(order), used, "front SDRAM")):
            place(bit, pin)

    # Back SDRAM from bank 4 round the corner into bank 3
    command, data = sdram_signal_order("back")
    candidates = top_edge(pins, 4) + bank_pins(pins, 3, reverse=True)
    for bit, pin in zip(command + data, take(candidates, len(command + data), used, "back SDRAM")):
        place(bit, pin)

    # Bridge below its clock pin
    order = bridge_signal_order()
    candidates = bank_pins(pins, 6)
    for bit, pin in zip(order, take(candidates, len(order), used, "bridge")):
        place(bit, pin)

    missing = [bit for bit in PORT_BY_BIT if bit not in placement]
    if missing:
        raise PlanError("no pin for " + ", ".join(missing))
    return placement


def iobuf_text(port):
    fields = [f"IO_TYPE={port.standard}"]
    fields += [f"{key}={value}" for key, value in port.attributes.items()]
    return " ".join(fields)


def write_lpf(placement):
    lines = [
        "# Generated by tools/pinplan.py from the Trellis CABGA554 pin table; edit the script, not this file.",
        "",
        "SYSCONFIG " + " ".join(f"{key}={value}" for key, value in SYSCONFIG) + ";",
    ]
    sections = [
        ("Reference clock and core", ["ref_clk"], ["ref_clk", "core_clk", "loop_clk", "osc_clk"]),
        ("Front sensor", ["front_rx_clk", "front_rx_data"], ["front_rx_clk", "front_eclk", "front_sclk"]),
        ("Back sensor", ["back_rx_clk", "back_rx_data"], ["back_rx_clk", "back_eclk", "back_sclk"]),
        ("SDRAM clocks", [], ["sdram_clk", "sdram_clk_shift"]),
        ("Front SDRAM", [p.name for p in PORTS if p.interface == "front SDRAM"], []),
        ("Back SDRAM", [p.name for p in PORTS if p.interface == "back SDRAM"], []),
        ("USB FIFO bridge", [p.name for p in PORTS if p.interface == "bridge"], ["ft_clk"]),
        ("Flash and reboot", [p.name for p in PORTS if p.interface == "flash"], []),
    ]
    notes = {
        "Flash and reboot": [
            "# nextpnr reads no I/O timing preference, so the flash pins have none here. Their",
            "# logic is timed on ft_clk, and the pin timing is worked out in the I/O budget.",
        ],
    }
    frequency = {name: (kind, value) for kind, name, value in FREQUENCIES}
    ports = {port.name: port for port in PORTS}
    width = max(len(bit) for bit in PORT_BY_BIT) + 2
    for title, names, clocks in sections:
        lines += ["", f"# {title}"] + notes.get(title, [])
        for clock in clocks:
            kind, value = frequency[clock]
            lines.append(f'FREQUENCY {kind} "{clock}" {value:g} MHz;')
        for name in names:
            port = ports[name]
            for bit in port.bits():
                quoted = f'"{bit}"'
                site = f'"{placement[bit].name}";'
                lines.append(f'LOCATE COMP {quoted:<{width}} SITE {site:<7} '
                             f'IOBUF PORT {quoted:<{width}} {iobuf_text(port)};')
    return "\n".join(lines) + "\n"


# LPF reading

class Constraints:
    def __init__(self):
        self.sites = {}
        self.iobufs = {}
        self.frequencies = {}
        self.sysconfig = {}
        self.errors = []


def strip_quotes(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_lpf(path):
    if not path.is_file():
        raise PlanError(f"{path} not found")
    result = Constraints()
    buffer = ""
    start = 1
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not buffer.strip():
            start = number
        buffer += " " + line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            parse_statement(statement.split(), start, result)
            start = number
    if buffer.strip():
        result.errors.append(f"line {start}: statement without a closing semicolon")
    return result


def parse_statement(words, line, result):
    if not words:
        return
    verb = words[0]
    if verb == "LOCATE":
        if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
            result.errors.append(f"line {line}: cannot parse LOCATE statement")
            return
        bit, site = strip_quotes(words[2]), strip_quotes(words[4])
        if bit in result.sites:
            result.errors.append(f"line {line}: {bit} is located twice")
        result.sites[bit] = site
    elif verb == "IOBUF":
        if len(words) < 3 or words[1] != "PORT":
            result.errors.append(f"line {line}: cannot parse IOBUF statement")
            return
        bit = strip_quotes(words[2])
        fields = {}
        for word in words[3:]:
            key, equals, value = word.partition("=")
            if not equals or key not in KNOWN_IOBUF_KEYS:
                result.errors.append(f"line {line}: unknown IOBUF setting '{word}' on {bit}")
                continue
            fields[key] = strip_quotes(value)
        if bit in result.iobufs:
            result.errors.append(f"line {line}: {bit} has two IOBUF statements")
        result.iobufs[bit] = fields
    elif verb == "FREQUENCY":
        if len(words) != 5 or words[1] not in ("PORT", "NET") or words[4].upper() != "MHZ":
            result.errors.append(f"line {line}: cannot parse FREQUENCY statement")
            return
        try:
            result.frequencies[strip_quotes(words[2])] = float(words[3])
        except ValueError:
            result.errors.append(f"line {line}: bad frequency '{words[3]}'")
    elif verb == "SYSCONFIG":
        for word in words[1:]:
            key, equals, value = word.partition("=")
            if not equals:
                result.errors.append(f"line {line}: cannot parse SYSCONFIG setting '{word}'")
            result.sysconfig[key] = value
    else:
        result.errors.append(f"line {line}: unknown statement '{' '.join(words)}'")


def check(constraints, pins):
    errors = list(constraints.errors)

    # Every port bit placed with its standard
    for bit, port in PORT_BY_BIT.items():
        if bit not in constraints.sites:
            errors.append(f"{bit} has no pin")
        fields = constraints.iobufs.get(bit)
        if not fields or "IO_TYPE" not in fields:
            errors.append(f"{bit} has no I/O standard")
        elif fields["IO_TYPE"] != port.standard:
            errors.append(f"{bit} is {fields['IO_TYPE']}, the plan has {port.standard}")
        else:
            settings = {key: value for key, value in fields.items() if key != "IO_TYPE"}
            if settings != port.attributes:
                found = " ".join(f"{key}={value}" for key, value in sorted(settings.items())) or "none"
                wanted = " ".join(f"{key}={value}" for key, value in sorted(port.attributes.items())) or "none"
                errors.append(f"{bit} has settings {found}, the plan has {wanted}")
    for bit in sorted(set(constraints.sites) | set(constraints.iobufs)):
        if bit not in PORT_BY_BIT:
            errors.append(f"{bit} is not a port of the top level")

    # Pins exist and are used once
    owners = {}
    for bit, site in sorted(constraints.sites.items()):
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{bit} is on {site}, which is not a user pin of {PACKAGE}")
            continue
        owners.setdefault(site, []).append(bit)
        fields = constraints.iobufs.get(bit, {})
        if fields.get("IO_TYPE") == "LVDS":
            mate = partner(pins, pin)
            if pin.pio != "A" or mate is None:
                errors.append(f"{bit} is LVDS on {site}, which is not the true pin of a bonded A/B pair")
                continue
            if pin.bank not in EDGE_CLOCK_BANKS:
                errors.append(f"{bit} is LVDS on {site} in bank {pin.bank}, which has no edge clock")
            owners.setdefault(mate.name, []).append(bit + " (complement)")
    for site, bits in sorted(owners.items()):
        if len(bits) > 1:
            errors.append(f"pin {site} is used by {' and '.join(bits)}")

    # Bank supplies
    bank_supplies = {}
    for bit, site in constraints.sites.items():
        pin = pins.get(site)
        standard = constraints.iobufs.get(bit, {}).get("IO_TYPE")
        if pin is None or standard is None:
            continue
        if standard not in STANDARD_VCCIO:
            errors.append(f"{bit} uses {standard}, which the plan does not allow")
            continue
        bank_supplies.setdefault(pin.bank, {}).setdefault(STANDARD_VCCIO[standard], []).append(bit)
    for bank, supplies in sorted(bank_supplies.items()):
        if len(supplies) > 1:
            summary = ", ".join(f"{volts} V ({sorted(bits)[0]})" for volts, bits in sorted(supplies.items()))
            errors.append(f"bank {bank} mixes {summary}")
        for volts, bits in sorted(supplies.items()):
            if volts != BANK_VCCIO.get(bank):
                errors.append(f"bank {bank} runs at {BANK_VCCIO.get(bank)} V but {sorted(bits)[0]} needs {volts} V")

    # Interfaces on their sides and clock pins on their functions
    for bit, site in sorted(constraints.sites.items()):
        pin, port = pins.get(site), PORT_BY_BIT.get(bit)
        if pin is None or port is None:
            continue
        banks = INTERFACE_BANKS[port.interface]
        if banks is not None and pin.bank not in banks:
            errors.append(f"{bit} is in bank {pin.bank}, the {port.interface} uses bank {'/'.join(map(str, sorted(banks)))}")
        if bit in FIXED_FUNCTIONS and pin.function != FIXED_FUNCTIONS[bit]:
            errors.append(f"{bit} is on {site} ({pin.function or 'no function'}), it needs {FIXED_FUNCTIONS[bit]}")

    # Clocks and configuration
    for kind, name, value in FREQUENCIES:
        found = constraints.frequencies.get(name)
        if found is None:
            errors.append(f"no FREQUENCY for {name}")
        elif abs(found - value) > 1e-6 * value:
            errors.append(f"{name} is constrained to {found:g} MHz, the plan has {value:g} MHz")
    for key, value in SYSCONFIG:
        if constraints.sysconfig.get(key) != value:
            errors.append(f"SYSCONFIG {key} must be {value}")
    return errors


def check_design(path):
    errors = []
    try:
        modules = json.loads(path.read_text())["modules"]
    except (OSError, ValueError, KeyError) as problem:
        return [f"{path}: cannot read Yosys JSON ({problem})"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return [f"{path}: expected one top module, found {len(tops)}"]
    design = {name: (entry["direction"], len(entry["bits"])) for name, entry in tops[0]["ports"].items()}
    direction_name = {"in": "input", "out": "output", "inout": "inout"}
    for port in PORTS:
        if port.name not in design:
            errors.append(f"design lacks port {port.name}")
            continue
        direction, width = design[port.name]
        if (direction, width) != (direction_name[port.direction], port.width):
            errors.append(f"design port {port.name} is {direction} [{width}], "
                          f"the plan has {direction_name[port.direction]} [{port.width}]")
    for name in sorted(set(design) - {port.name for port in PORTS}):
        errors.append(f"design port {name} has no place in the pin plan")
    return errors


# Documentation tables

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def doc_tables(pins, placement, die_counts):
    used = {}
    for bit, pin in placement.items():
        used.setdefault(pin.bank, set()).add(pin.name)
        if PORT_BY_BIT[bit].standard == "LVDS":
            used[pin.bank].add(partner(pins, pin).name)
    totals = {}
    for pin in pins.values():
        totals[pin.bank] = totals.get(pin.bank, 0) + 1
    bank_rows = [(bank, f"{BANK_VCCIO[bank]:.1f} V", BANK_CONTENTS[bank], len(used.get(bank, ())),
                  totals[bank] - len(used.get(bank, ())), totals[bank]) for bank in sorted(totals)]
    bank_rows.append(("all", "", "", sum(len(v) for v in used.values()),
                      len(pins) - sum(len(v) for v in used.values()), len(pins)))
    bank_lines = rst_table(("Bank", "VCCIO", "Contents", "Used", "Free", "Pins"), bank_rows)

    # Bonded pins by edge, for the back SDRAM's detour into bank 3
    edge_order = ("top", "right", "bottom", "left")
    edges = {bank: bank_edge(pins, bank) for bank in totals}
    configuration = {bank: sum(1 for pin in pins.values() if pin.bank == bank and pin.function
                               and not pin.is_clock_input() and not pin.function.startswith("VREF"))
                     for bank in totals}
    edge_rows = []
    for edge in edge_order:
        banks = sorted(bank for bank in totals if edges[bank] == edge)
        for bank in banks:
            edge_rows.append((edge, bank, totals[bank], configuration[bank], die_counts.get(bank, 0)))
        edge_rows.append((edge, "all", sum(totals[bank] for bank in banks),
                          sum(configuration[bank] for bank in banks),
                          sum(die_counts.get(bank, 0) for bank in banks)))
    edge_lines = rst_table(("Edge", "Bank", "Bonded", "Configuration", "PIOs on the die"), edge_rows)

    port_rows = []
    for port in PORTS:
        for bit in port.bits():
            pin = placement[bit]
            site = pin.name
            if port.standard == "LVDS":
                site = f"{pin.name}/{partner(pins, pin).name}"
            port_rows.append((bit, port.direction, site, pin.bank, port.standard, pin.function or ""))
    port_lines = rst_table(("Port", "Dir", "Pin", "Bank", "Standard", "Pin function"), port_rows)
    return {"bank table": bank_lines, "edge table": edge_lines, "port table": port_lines}


def update_doc(text, tables):
    for name, lines in tables.items():
        begin = f".. begin {name}, generated by tools/pinplan.py"
        end = f".. end {name}"
        pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
        if not pattern.search(text):
            raise PlanError(f"{DOC_PATH.name} has no '{begin}' block")
        block = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda match: block, text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write or check the guiro-mrc pin plan.")
    parser.add_argument("--check", type=Path, metavar="LPF", help="check an LPF instead of writing one")
    parser.add_argument("--design", type=Path, metavar="JSON", help="also compare the ports of a Yosys JSON netlist")
    parser.add_argument("--lpf", type=Path, default=LPF_PATH, help="LPF to write")
    parser.add_argument("--doc", type=Path, default=DOC_PATH, help="document whose tables are rewritten")
    parser.add_argument("--database", type=Path, default=DATABASE)
    arguments = parser.parse_args()

    try:
        pins = load_pins(arguments.database)
        if arguments.check:
            errors = check(parse_lpf(arguments.check), pins)
            if arguments.design:
                errors += check_design(arguments.design)
            for error in errors:
                print(f"pinplan: error: {error}", file=sys.stderr)
            if errors:
                print(f"pinplan: {arguments.check}: {len(errors)} error(s)", file=sys.stderr)
                return 1
            print(f"pinplan: {arguments.check}: {len(PORT_BY_BIT)} port bits, no errors")
            return 0

        placement = assign(pins)
        arguments.lpf.write_text(write_lpf(placement))
        doc = arguments.doc.read_text()
        tables = doc_tables(pins, placement, die_pio_counts(arguments.database))
        arguments.doc.write_text(update_doc(doc, tables))
        print(f"pinplan: wrote {arguments.lpf} and the tables of {arguments.doc}")
        return 0
    except PlanError as problem:
        print(f"pinplan: error: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
