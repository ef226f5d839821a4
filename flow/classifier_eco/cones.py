import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REGISTER_MASTER = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|s?dfrt|s?dfst|s?dfbb|dl|sdl)")


# NETLIST READING
# Yosys writes one statement a cell, with named connections and escaped names
# where a name holds brackets or dollars.
def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_module(path, pattern):
    text = open(path).read()
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        if re.search(pattern, match.group(1)):
            return parse_body(match.group(3))
    sys.exit(f"cones: no module matching {pattern} in {path}")


def parse_body(body):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[strip_name(name)] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[strip_name(left)] = strip_name(right)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = strip_name(net)
        cells[strip_name(name)] = {"master": master, "pins": connections}
    return {"ports": ports, "aliases": aliases, "cells": cells}


def resolve(module, net):
    seen = set()
    while net in module["aliases"] and net not in seen:
        seen.add(net)
        net = module["aliases"][net]
    return net


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def register_base(name):
    return name.split("$")[0]


# DRIVERS
def drivers(module):
    result = {}
    for name, cell in module["cells"].items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS and net:
                result[resolve(module, net)] = (name, pin)
    return result


def readers(module):
    result = {}
    for name, cell in module["cells"].items():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS and net:
                result.setdefault(resolve(module, net), []).append((name, pin))
    return result


def is_register(cell):
    return bool(REGISTER_MASTER.match(cell["master"]))


# CONES
# Each changed register's data input is traced back through logic to register
# outputs and the module's inputs, which the layout keeps; the logic between
# is what the layout takes from the new netlist.
def main():
    new_path, old_path, pattern, register_pattern = sys.argv[1:5]
    new = read_module(new_path, pattern)
    old = read_module(old_path, pattern)
    new_drivers = drivers(new)
    old_readers = readers(old)
    changed = sorted(name for name, cell in new["cells"].items()
                     if is_register(cell) and re.fullmatch(register_pattern, register_base(name)))
    old_registers = {register_base(name) for name, cell in old["cells"].items() if is_register(cell)}
    if not changed:
        sys.exit("cones: no register of the new netlist matches " + register_pattern)

    cone = {}
    cuts = {}
    nets = {}

    def net_reference(net):
        net = resolve(new, net)
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            sys.exit(f"cones: a constant ({net}) feeds the cone; the edit script takes no tie cells")
        if net in new_drivers:
            driver, pin = new_drivers[net]
            if is_register(new["cells"][driver]):
                reference = {"kind": "register", "register": register_base(driver), "pin": pin}
                cuts[f"register {register_base(driver)} {pin}"] = reference
                return reference
            visit(driver)
            return {"kind": "new", "net": nets.setdefault(net, len(nets))}
        if new["ports"].get(port_of(net)) != "input":
            sys.exit(f"cones: net {net} has no driver and is no input of the module")
        # The layout's net for a module input is the one that the released
        # cells reading that input have on their pins.
        pins = [f"{cell}/{pin}" for cell, pin in old_readers.get(resolve(old, net), [])]
        reference = {"kind": "input", "port": net, "pins": pins}
        cuts[f"input {net}"] = reference
        return reference

    def visit(name):
        if name in cone:
            return
        cell = new["cells"][name]
        cone[name] = None
        pins = {}
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                pins[pin] = {"kind": "new", "net": nets.setdefault(resolve(new, net), len(nets))}
            else:
                pins[pin] = net_reference(net)
        cone[name] = {"master": cell["master"], "pins": pins}

    registers = []
    for name in changed:
        cell = new["cells"][name]
        registers.append({
            "name": name,
            "base": register_base(name),
            "master": cell["master"],
            "new": register_base(name) not in old_registers,
            "clock": cell["pins"].get("CLK"),
            "data": net_reference(cell["pins"]["D"]),
        })

    # Each cell lists the registers that it feeds, for its first place.
    readers_of = {}
    for name, cell in cone.items():
        for pin, reference in cell["pins"].items():
            if pin not in OUTPUT_PINS and reference["kind"] == "new":
                readers_of.setdefault(reference["net"], []).append(name)
    register_of = {}
    for register in registers:
        if register["data"]["kind"] == "new":
            register_of.setdefault(register["data"]["net"], []).append(register["base"])

    def sinks(name, seen):
        result = set()
        for pin, reference in cone[name]["pins"].items():
            if pin in OUTPUT_PINS:
                net = reference["net"]
                result.update(register_of.get(net, []))
                for reader in readers_of.get(net, []):
                    if reader not in seen:
                        seen.add(reader)
                        result.update(sinks(reader, seen))
        return result

    for name in cone:
        cone[name]["sinks"] = sorted(sinks(name, {name}))

    for reference in cuts.values():
        if reference["kind"] == "input" and not reference["pins"]:
            sys.exit(f"cones: no released cell reads input {reference['port']}")

    json.dump({"registers": registers, "cells": cone, "cuts": list(cuts.values())}, sys.stdout, indent=1)
    sys.stdout.write("\n")
    print(f"cones: {len(registers)} registers, {len(cone)} cells, {len(cuts)} cut points", file=sys.stderr)


main()
