#!/usr/bin/env python3
"""Fails when synthesis has merged logic of the two sides: a net that one side drives must not reach the other."""

import argparse
import collections
import json
import sys

SIDES = ("g_sides.front.", "g_sides.back.")
UNITS = ("receiver", "color", "window", "engine", "band", "layer")


def side_and_unit(name):
    for side in SIDES:
        if name.startswith(side):
            return side, name[len(side):].split(".", 1)[0]
    return None, None


LIBRARY = ("blackbox", "whitebox", "lib_whitebox", "abc9_box", "abc9_bypass", "abc9_flop")


def is_design_module(module):
    attributes = module.get("attributes", {})
    return module.get("cells") and not any(name in attributes for name in LIBRARY)


def flatten(modules, top, names=None):
    """Cells of the top module with every kept submodule expanded, named by their instance path.

    With a dict for names, each net bit also gets the list of its (hidden, path) names."""
    cells = {}
    next_bit = [1 << 40]

    def expand(module_name, prefix, port_bits):
        module = modules[module_name]
        bit_map = {}
        for port, info in module.get("ports", {}).items():
            for inner, outer in zip(info["bits"], port_bits.get(port, [])):
                if not isinstance(inner, str):
                    bit_map[inner] = outer

        def mapped(bit):
            if isinstance(bit, str):
                return bit
            if bit not in bit_map:
                bit_map[bit] = next_bit[0]
                next_bit[0] += 1
            return bit_map[bit]

        for name, cell in module["cells"].items():
            connections = {port: [mapped(bit) for bit in bits] for port, bits in cell["connections"].items()}
            if cell["type"] in modules and is_design_module(modules[cell["type"]]):
                expand(cell["type"], prefix + name + ".", connections)
            else:
                cells[prefix + name] = {"type": cell["type"], "connections": connections,
                                        "port_directions": cell.get("port_directions", {}),
                                        "parameters": cell.get("parameters", {}),
                                        "attributes": cell.get("attributes", {})}
        if names is not None:
            for net, info in module.get("netnames", {}).items():
                bits = info["bits"]
                offset = info.get("offset", 0)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        number = offset + (len(bits) - 1 - index if info.get("upto") else index)
                        label = prefix + net + (f"[{number}]" if len(bits) > 1 else "")
                        names.setdefault(mapped(bit), []).append((info.get("hide_name", 0), label))

    top_ports = {port: info["bits"] for port, info in modules[top].get("ports", {}).items()}
    expand(top, "", top_ports)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        design = json.load(open(arguments.netlist))
        modules = design["modules"]
        top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")][0]
        cells = flatten(modules, top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"side_check: cannot read {arguments.netlist}: {error}")

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)

    # The register decoders of both sides share the bus address by design, so
    # only the pipeline units are checked
    crossings = collections.Counter()
    example = {}
    for bit, driver in drivers.items():
        driver_side, driver_unit = side_and_unit(driver)
        if driver_side is None or driver_unit not in UNITS:
            continue
        for sink in sinks[bit]:
            sink_side, sink_unit = side_and_unit(sink)
            if sink_side is None or sink_side == driver_side or sink_unit not in UNITS:
                continue
            key = (driver_side + driver_unit, sink_side + sink_unit)
            crossings[key] += 1
            example.setdefault(key, driver)

    cell_count = sum(1 for name in cells if side_and_unit(name)[1] in UNITS)
    if cell_count == 0:
        sys.exit(f"side_check: {arguments.netlist} has no cell of either side")
    for (source, destination), count in sorted(crossings.items()):
        print(f"side_check: {count} sinks of {source} in {destination}, for example {example[(source, destination)]}")
    if crossings:
        sys.exit("side_check: FAILED, logic of one side drives the other")
    print(f"side_check: no net of one side reaches the other ({cell_count} side cells)")


if __name__ == "__main__":
    main()
