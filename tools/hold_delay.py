#!/usr/bin/env python3
"""Puts a LUT4 delay between a flop and every block RAM input whose hold the shortest route from a flop cannot meet."""

import argparse
import json
import sys
from pathlib import Path

from pnr_hold import GLOBAL_SKEW, CheckError, cell_timing, pin_group
from side_check import is_design_module

# Least arrival at a DP16KD input from a flop, ns, per speed grade: clock to
# Q and the shortest route into the block RAM tile. Both are the least over
# every DP16KD input of the four seeds of each grade in runs/release-2.0-third.
SHORTEST_ROUTE = {"7": 0.465, "8": 0.413}

# A pin within this much of failing on the shortest route gets the delay too
MARGIN = 0.02

BUFFER_INIT = "1010101010101010"


def pins_at_risk():
    """DP16KD pin groups whose hold and the clock skew exceed the shortest route on either grade."""
    groups = set()
    for speed, shortest in SHORTEST_ROUTE.items():
        for group, (_, hold) in cell_timing(speed)["DP16KD"].items():
            if group != "*" and hold + GLOBAL_SKEW > shortest - MARGIN:
                groups.add(group)
    if not groups:
        raise CheckError("no DP16KD pin found in the Trellis tables")
    return groups


def module_drivers(module):
    """Driving cell, type and port of every bit, with input ports as drivers of their own."""
    drivers = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                drivers[bit] = (name, "port", name)
    for name, cell in module.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"], port)
    return drivers


def net_names(module):
    names = {}
    for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return names


def bits_used(modules):
    for module in modules.values():
        for net in list(module.get("netnames", {}).values()) + list(module.get("ports", {}).values()):
            yield from (bit for bit in net["bits"] if isinstance(bit, int))
        for cell in module.get("cells", {}).values():
            for bits in cell["connections"].values():
                yield from (bit for bit in bits if isinstance(bit, int))


def insert(netlist, groups):
    """Delay cells added per module, and the inputs they feed."""
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise CheckError("no modules section")
    next_bit = 1 + max(bits_used(modules), default=1)
    added = {}
    for module_name, module in modules.items():
        cells = module.get("cells", {})
        drivers = module_drivers(module)
        names = net_names(module)
        delayed = {}
        inputs = 0
        for cell_name, cell in list(cells.items()):
            if cell["type"] != "DP16KD":
                continue
            for port, bits in cell["connections"].items():
                if pin_group(port) not in groups:
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    driver = drivers.get(bit)
                    if driver is None:
                        raise CheckError(f"{module_name}: {cell_name}.{port} has no driver")
                    if driver[1] == "port":
                        raise CheckError(f"{module_name}: {cell_name}.{port} is driven through port {driver[0]}, "
                                         "so whether a flop drives it is not known here")
                    if driver[1] in modules and is_design_module(modules[driver[1]]):
                        raise CheckError(f"{module_name}: {cell_name}.{port} is driven by submodule {driver[0]}, "
                                         "so whether a flop drives it is not known here")
                    if driver[1] != "TRELLIS_FF":
                        continue

                    # One delay per flop output, shared by every input it drives
                    if bit not in delayed:
                        delayed[bit] = next_bit
                        net = names.get(bit, f"bit{bit}")
                        if f"{net}$hold_delay" in cells:
                            raise CheckError(f"{module_name}: a cell {net}$hold_delay is there already")
                        cells[f"{net}$hold_delay"] = {
                            "hide_name": 0, "type": "LUT4", "parameters": {"INIT": BUFFER_INIT},
                            "attributes": {"keep": "00000000000000000000000000000001"},
                            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                                "Z": "output"},
                            "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [next_bit]}}
                        module.setdefault("netnames", {})[f"{net}$delayed"] = {
                            "hide_name": 0, "bits": [next_bit], "attributes": {}}
                        next_bit += 1
                    bits[index] = delayed[bit]
                    inputs += 1
        if delayed:
            added[module_name] = (len(delayed), inputs)
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("out", help="JSON netlist with the delays")
    arguments = parser.parse_args()
    try:
        groups = pins_at_risk()
        try:
            netlist = json.loads(Path(arguments.netlist).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"{arguments.netlist}: cannot read the netlist: {error}")
        added = insert(netlist, groups)
    except CheckError as error:
        print(f"hold_delay: ERROR {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        print(f"hold_delay: ERROR {arguments.netlist}: unparsed netlist ({error!r})")
        return 1
    Path(arguments.out).write_text(json.dumps(netlist, indent=1))
    print(f"hold_delay: DP16KD pins {', '.join(sorted(groups))} take a delay when a flop drives them")
    for module, (count, inputs) in sorted(added.items()):
        print(f"hold_delay: {module}: {count} LUT4 delays on {inputs} inputs")
    print(f"hold_delay: {sum(count for count, _ in added.values())} LUT4 delays in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
