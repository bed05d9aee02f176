#!/usr/bin/env python3
"""Fails unless the first flop of every synchronizer in the synthesized netlist drives only its second flop."""

import argparse
import json
import re
import sys

from side_check import flatten

# Cells that pass a clock on unchanged, by input and output
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "IB": ("I", "O"),
    "BB": ("B", "O"),
    "TRELLIS_IO": ("B", "O"),
}

# Cells without a clock, whose every input can reach every output
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}

# Register outputs and the clock input that launches them. A block RAM's word
# is left out, because it crosses under the FIFO pointers or a handshake.
REGISTERS = {
    "TRELLIS_FF": (r"Q", "CLK"),
    "IDDRX1F": (r"Q[01]", "SCLK"),
    "IDDR71B": (r"Q[0-6]", "SCLK"),
}

# A PLL's lock and an input pin belong to no clock. Every synchronous input of
# the design enters through an I/O register, so a pin sampled straight into a
# flop is taken as asynchronous.
ASYNCHRONOUS = {"EHXPLLL": ("LOCK", "INTLOCK"), "IB": ("O",), "BB": ("O",), "TRELLIS_IO": ("O",)}
PIN = "pin or PLL lock"

# Yosys names a net that lost its own name after the cell and port that it joins (as in x_LUT4_Z_C)
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|PFUMX|L6MUX21|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")


class CheckError(Exception):
    pass


def parameter(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


class Netlist:
    def __init__(self, modules, top):
        self.names = {}
        self.cells = flatten(modules, top, self.names)
        self.drivers = {}
        self.sinks = {}
        for port, info in modules[top].get("ports", {}).items():
            for bit in info["bits"]:
                if isinstance(bit, str):
                    continue
                if info["direction"] == "input":
                    self.drivers[bit] = (None, port)
                else:
                    self.sinks.setdefault(bit, []).append((None, port))
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.sinks.setdefault(bit, []).append((name, port))
        self.sources = {}
        self.releases = {}

    def name(self, bit, given_only=False):
        """Name of a net: one from the sources over one that Yosys made up, then the shortest path."""
        labels = [(hidden or bool(GENERATED.search(label)), label.count("."), len(label), label)
                  for hidden, label in self.names.get(bit, [])]
        if given_only:
            labels = [label for label in labels if not label[0]]
        if not labels:
            return None if given_only else f"net {bit}"
        return min(labels)[3]

    def bit(self, cell_name, port):
        """The single net bit on a port, a constant as its string, None when unconnected."""
        bits = self.cells[cell_name]["connections"].get(port)
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"{cell_name}: port {port} has {len(bits)} bits")
        return bits[0]

    def clock_source(self, bit):
        """Net that a clock comes from, through its buffers."""
        start = bit
        for _ in range(16):
            name, port = self.drivers.get(bit, (None, None))
            if name is None or self.cells[name]["type"] not in CLOCK_BUFFERS:
                return bit
            buffer_in, buffer_out = CLOCK_BUFFERS[self.cells[name]["type"]]
            if port != buffer_out:
                return bit
            bit = self.bit(name, buffer_in)
            if bit is None or isinstance(bit, str):
                raise CheckError(f"clock {self.name(start)}: buffer {name} has no input")
        raise CheckError(f"clock {self.name(start)}: more than 16 buffers")

    def clock(self, cell_name, port):
        bit = self.bit(cell_name, port)
        if bit is None or isinstance(bit, str):
            raise CheckError(f"{cell_name}: clock {port} is not connected to a net")
        return self.clock_source(bit)

    def launch(self, bit):
        """Clock that launches the net from a register, PIN for an asynchronous source, None for anything else."""
        if bit not in self.sources:
            name, port = self.drivers.get(bit, (None, None))
            source = None
            if name is None:
                source = PIN if port is not None else None
            else:
                kind = self.cells[name]["type"]
                if kind in REGISTERS and re.fullmatch(REGISTERS[kind][0], port):
                    source = self.clock(name, REGISTERS[kind][1])
                elif port in ASYNCHRONOUS.get(kind, ()):
                    source = PIN
            self.sources[bit] = source
        return self.sources[bit]

    def release_sources(self, bit):
        """Clocks and asynchronous sources that reach a reset net, through logic only."""
        if bit not in self.releases:
            found = set()
            seen = set()
            stack = [bit]
            while stack:
                net = stack.pop()
                if net in seen or isinstance(net, str):
                    continue
                seen.add(net)
                source = self.launch(net)
                if source is not None:
                    found.add(source)
                    continue
                name, port = self.drivers.get(net, (None, None))
                if name is None:
                    raise CheckError(f"reset net {self.name(bit)} is reached from the undriven net {self.name(net)}")
                cell = self.cells[name]
                if cell["type"] not in COMBINATIONAL:
                    raise CheckError(f"reset net {self.name(bit)} is reached from {name} ({cell['type']}.{port}), "
                                     "which the check cannot follow")
                stack += [input_bit for input_port, bits in cell["connections"].items()
                          if cell["port_directions"].get(input_port) == "input" for input_bit in bits]
            self.releases[bit] = found
        return self.releases[bit]

    def load(self, name, port):
        if name is None:
            return f"output port {port}"
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_FF":
            return f"{name}.{port} (TRELLIS_FF on {self.name(self.clock(name, 'CLK'))})"
        return f"{name}.{port} ({cell['type']})"


def check(netlist):
    """Every first flop with what it takes and what it drives, whether it passes, and counts for the summary."""
    firsts = []
    counts = {"flops": 0, "captures": 0}
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        counts["flops"] += 1
        clock = netlist.clock(name, "CLK")
        data = netlist.bit(name, "DI")
        reset = netlist.bit(name, "LSR")
        reset = None if reset is None or isinstance(reset, str) else reset
        asynchronous = parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
        enable = netlist.bit(name, "CE")
        enabled = parameter(cell, "CEMUX", "1") != "1" and enable is not None and not isinstance(enable, str)

        # A reset synchronizer's first flop has a constant input and a release from another clock
        if data is None or isinstance(data, str):
            if reset is not None and asynchronous:
                others = netlist.release_sources(reset) - {clock}
                if others:
                    clocks = ", ".join(sorted(other if other == PIN else netlist.name(other) for other in others))
                    firsts.append((name, clock, f"reset release ({clocks})"))
            continue

        source = netlist.launch(data)
        if source is None or source == clock:
            continue

        # Held data is taken under an enable, or beside a synchronous clear, once its toggle has been seen
        if enabled or (reset is not None and not asynchronous):
            counts["captures"] += 1
            continue
        firsts.append((name, clock, f"{netlist.name(data)} ({source if source == PIN else netlist.name(source)})"))

    if counts["flops"] == 0:
        raise CheckError("no TRELLIS_FF in the netlist")
    if not firsts:
        raise CheckError(f"no synchronizer among {counts['flops']} flops")

    results = []
    for name, clock, source in firsts:
        cell = netlist.cells[name]
        q = netlist.bit(name, "Q")
        loads = netlist.sinks.get(q, []) if q is not None and not isinstance(q, str) else []
        good = False
        if len(loads) == 1 and loads[0][0] is not None and loads[0][1] == "DI":
            second = netlist.cells[loads[0][0]]
            good = (second["type"] == "TRELLIS_FF" and netlist.clock(loads[0][0], "CLK") == clock
                    and parameter(second, "CLKMUX", "CLK") == parameter(cell, "CLKMUX", "CLK"))
        register = netlist.name(q, given_only=True) if q is not None and not isinstance(q, str) else None
        line = re.match(r"[^|:]*(:\d+)?", cell["attributes"].get("src", "")).group(0)
        results.append({"cell": name, "register": register, "line": line, "clock": netlist.name(clock),
                        "source": source, "good": good,
                        "loads": sorted(netlist.load(load, port) for load, port in loads)})
    results.sort(key=lambda result: result["cell"])
    counts["clocks"] = len({clock for _, clock, _ in firsts})
    return results, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--list", action="store_true", help="print every first flop, not only the failures")
    arguments = parser.parse_args()
    try:
        design = json.load(open(arguments.netlist))
        modules = design["modules"]
        top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")][0]
        results, counts = check(Netlist(modules, top))
    except (OSError, ValueError, KeyError, IndexError, TypeError, CheckError) as error:
        print(f"sync_check: ERROR {arguments.netlist}: {error}")
        return 1

    failures = [result for result in results if not result["good"]]
    for result in results if arguments.list else failures:
        loads = result["loads"]
        shown = ", ".join(loads[:4]) + (f" and {len(loads) - 4} more" if len(loads) > 4 else "")
        register = f" as {result['register']}" if result["register"] else ""
        line = f" at {result['line']}" if result["line"] else ""
        print(f"sync_check: {'ok' if result['good'] else 'FAIL'} {result['source']} into {result['clock']}{register}"
              f"{line}, cell {result['cell']}, drives {len(loads)}: {shown or 'nothing'}")
    print(f"sync_check: {len(results)} first synchronizer flops on {counts['clocks']} clocks among "
          f"{counts['flops']} flops ({counts['captures']} captures under an enable "
          f"left out), {len(failures)} drive something other than their second flop alone")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
