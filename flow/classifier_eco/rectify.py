"""Rectification of the settings registers, proven on both synthesized netlists.

Usage: rectify.py PATCHED_NETLIST RELEASED_NETLIST LIBERTY > build/eco/rectify.json

The patched RTL changes only when BLEND_SHIFT and EDGE0 to EDGE2 are cleared.
For each of their registers this script proves, from the two synthesized
netlists of the register block, that the patched data input equals

    settings_reset ? R : (apb_presetn ? D : Q)

where D is the released netlist's data input of the same register, Q its
output and R its reset value (0 or 1, found here). It also proves that the new
register settings_reset takes ~apb_presetn, and names the released cell whose
output carries ~apb_presetn. The routed top then keeps every released cell and
net of the block: the layout edit (patch_edits.tcl) adds one register, one
gate for the load condition and two gates a register, and only the data, Q and
~apb_presetn nets of the block change.

Each proof simulates both cones over every assignment of their joint support
(register outputs and module inputs), so it is exhaustive, not sampled; a
support wider than MAX_SUPPORT is not decided and stops the script, as does a
register for which neither reset value holds. The cell functions come from the
kit's Liberty.
"""
import json
import re
import sys

MODULE = r"apb_registers"
CHANGED = r"blend_shift\[[0-9]+\]|edge[012]\[[0-9]+\]"
NEW_REGISTER = "settings_reset"
RESET_INPUT = "apb_presetn"
MAX_SUPPORT = 26

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REGISTER_MASTER = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|s?dfrt|s?dfst|s?dfbb|dl|sdl)")


def fail(message):
    sys.exit("rectify: " + message)


# LIBERTY
# Each cell's output functions, in the Liberty syntax of the kit: !, & and |,
# with ^ for exclusive or.
def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell \("(\S+)"\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin \("(\S+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function : "(.*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!&|^]+", function):
        fail(f"Liberty function {function!r} is outside the syntax read here")
    return function.replace("!", "~")


# NETLISTS
# Yosys writes one statement a cell, with named connections, and escapes names
# that hold brackets or dollars.
def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_module(path):
    text = open(path).read()
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        if re.search(MODULE, match.group(1)):
            return parse_body(match.group(3))
    fail(f"no module matching {MODULE} in {path}")


def parse_body(body):
    ports = {}
    for direction, _, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[strip_name(name)] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[strip_name(left)] = strip_name(right)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {pin: strip_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[strip_name(name)] = {"master": master, "pins": connections}
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return {"ports": ports, "aliases": aliases, "cells": cells, "drivers": drivers}


def register_base(name):
    return name.split("$")[0]


def is_register(cell):
    return bool(REGISTER_MASTER.match(cell["master"]))


def registers(module):
    result = {}
    for name, cell in module["cells"].items():
        if is_register(cell):
            result[register_base(name)] = name
    return result


# CONES
# A net is a register output ("register BASE PIN"), a module input
# ("input NET"), a constant, or the output of a logic cell. The support of a
# net is the set of variables that its cone reads.
class Cone:
    def __init__(self, module, functions):
        self.module = module
        self.functions = functions

    def resolve(self, net):
        seen = set()
        while net in self.module["aliases"] and net not in seen:
            seen.add(net)
            net = self.module["aliases"][net]
        return net

    def variable(self, net):
        net = self.resolve(net)
        if net in self.module["drivers"]:
            name, pin = self.module["drivers"][net]
            if is_register(self.module["cells"][name]):
                return f"register {register_base(name)} {pin}"
            return None
        if re.fullmatch(r"\d+'[hb][01]", net):
            return None
        port = re.sub(r"\[\d+\]$", "", net)
        if self.module["ports"].get(port) != "input":
            fail(f"net {net} has no driver and is no input of the block")
        return f"input {net}"

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        net = self.resolve(net)
        if net in seen:
            return set()
        seen.add(net)
        variable = self.variable(net)
        if variable:
            return {variable}
        if net not in self.module["drivers"]:
            return set()
        name, _ = self.module["drivers"][net]
        result = set()
        for pin, other in self.module["cells"][name]["pins"].items():
            if pin not in OUTPUT_PINS and other:
                result |= self.support(other, seen)
        return result

    def value(self, net, values, ones, memo):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        variable = self.variable(net)
        if variable:
            result = values[variable]
        elif re.fullmatch(r"\d+'[hb]0", net):
            result = 0
        elif re.fullmatch(r"\d+'[hb]1", net):
            result = ones
        else:
            name, pin = self.module["drivers"][net]
            cell = self.module["cells"][name]
            function = self.functions.get(cell["master"], {}).get(pin)
            if function is None:
                fail(f"no Liberty function for {cell['master']} pin {pin}")
            inputs = {other_pin: self.value(other, values, ones, memo)
                      for other_pin, other in cell["pins"].items() if other_pin not in OUTPUT_PINS and other}
            result = eval(python_expression(function), {}, inputs) & ones
        memo[net] = result
        return result


def assignments(support):
    """Every assignment of the support, one bit a pattern: variable k of n is
    the bit pattern that is 1 where bit k of the pattern's index is 1."""
    count = len(support)
    if count > MAX_SUPPORT:
        fail(f"a support of {count} variables is wider than {MAX_SUPPORT}: not decided")
    size = 1 << count
    ones = (1 << size) - 1
    values = {}
    for k, variable in enumerate(sorted(support)):
        pattern = ((1 << (1 << k)) - 1) << (1 << k)
        length = 1 << (k + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        values[variable] = pattern
    return values, ones, size


def main():
    new_path, old_path, liberty = sys.argv[1:4]
    functions = read_functions(liberty)
    new = Cone(read_module(new_path), functions)
    old = Cone(read_module(old_path), functions)
    new_registers = registers(new.module)
    old_registers = registers(old.module)
    reset = f"input {RESET_INPUT}"
    settings_reset = f"register {NEW_REGISTER} Q"

    # THE NEW REGISTER
    if NEW_REGISTER not in new_registers or NEW_REGISTER in old_registers:
        fail(f"{NEW_REGISTER} is not a register of the patched block alone")
    data = new.module["cells"][new_registers[NEW_REGISTER]]["pins"]["D"]
    if new.support(data) != {reset}:
        fail(f"{NEW_REGISTER} reads more than {RESET_INPUT}")
    values, ones, _ = assignments({reset})
    if new.value(data, values, ones, {}) != ones & ~values[reset]:
        fail(f"{NEW_REGISTER} does not take ~{RESET_INPUT}")

    # ~apb_presetn IN THE RELEASED BLOCK
    # The released logic cell whose output is ~apb_presetn and that reads
    # nothing else; the first in name order.
    inverted = None
    for net, (name, pin) in sorted(old.module["drivers"].items(), key=lambda item: item[1]):
        if is_register(old.module["cells"][name]) or old.support(net) != {reset}:
            continue
        if old.value(net, values, ones, {}) == ones & ~values[reset]:
            inverted = {"cell": name, "pin": pin, "master": old.module["cells"][name]["master"]}
            break
    if inverted is None:
        fail(f"no released cell gives ~{RESET_INPUT}")

    # THE CHANGED REGISTERS
    changed = []
    widest = 0
    for base in sorted(new_registers):
        if not re.fullmatch(CHANGED, base):
            continue
        if base not in old_registers:
            fail(f"register {base} is not in the released block")
        new_data = new.module["cells"][new_registers[base]]["pins"]["D"]
        old_data = old.module["cells"][old_registers[base]]["pins"]["D"]
        output = f"register {base} Q"
        support = new.support(new_data) | old.support(old_data) | {reset, settings_reset, output}
        widest = max(widest, len(support))
        values, ones, size = assignments(support)
        patched = new.value(new_data, values, ones, {})
        released = old.value(old_data, values, ones, {})
        hold = (values[reset] & released) | (ones & ~values[reset] & values[output])
        found = [value for value, word in ((0, 0), (1, ones))
                 if patched == (values[settings_reset] & word) | (ones & ~values[settings_reset] & hold)]
        if len(found) != 1:
            fail(f"register {base}: the patched data input is not settings_reset ? R : "
                 f"({RESET_INPUT} ? D : Q) for one reset value R")
        changed.append({"base": base, "reset": found[0], "support": len(support), "patterns": size})
    if not changed:
        fail(f"no register matches {CHANGED}")

    json.dump({"new_register": NEW_REGISTER, "new_register_cell": new_registers[NEW_REGISTER],
               "reset_inverted": inverted, "registers": changed},
              sys.stdout, indent=1)
    sys.stdout.write("\n")
    print(f"rectify: {len(changed)} registers proven over supports of up to {widest} variables; "
          f"~{RESET_INPUT} from released cell {inverted['cell']}", file=sys.stderr)


main()
