"""Pin antenna values of an abstract.

OpenROAD's abstract LEF of a hardened block carries no antenna values, so the
antenna repair of the level above would see no gate behind the block's
inputs. This script reads the block's routed database and writes the
abstract again with, on each pin, what the pin's net holds inside the block:
ANTENNAGATEAREA, the sum of the gate areas of the cell inputs on it, and
ANTENNADIFFAREA, the sum of the diffusion areas of the cell outputs and
diodes on it, both from the cells' own LEF. A pin whose net reaches no gate
inside gets no gate area.

A flat gate area of 0.06 um2 on every input (top-19) stood for a quarter of
the lane's input buffers (0.247 um2), and the level above stacked up to 23
diodes on one net to a lane input.

Run as: openroad -python -exit flow/lib/pin_antenna.py, with PIN_ANTENNA_DB
(the block's database), PIN_ANTENNA_LEF (the abstract without antenna
values) and PIN_ANTENNA_OUT (the abstract written).
"""
import os
import re
import sys

import odb


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"[ERROR FLW-0995] {name} is not set.")
    return value


def area_sum(pairs):
    return sum(area for area, _layer in pairs)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, setting("PIN_ANTENNA_DB"))
    block = db.getChip().getBlock()

    gate_area = {}
    diff_area = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        gate = 0.0
        diff = 0.0
        if net is not None:
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    gate += area_sum(model.getGateArea())
                diff += area_sum(mterm.getDiffArea())
        gate_area[bterm.getName()] = gate
        diff_area[bterm.getName()] = diff

    # The abstract is copied line by line; the values follow each pin's
    # DIRECTION statement.
    out_path = setting("PIN_ANTENNA_OUT")
    lines = []
    pin = None
    written = 0
    gated = 0
    with open(setting("PIN_ANTENNA_LEF")) as source:
        for line in source:
            lines.append(line)
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin is not None:
                if pin not in gate_area:
                    sys.exit(f"[ERROR FLW-0996] Pin {pin} of the abstract is not a port of the database.")
                indent = re.match(r"\s*", line).group(0)
                if gate_area[pin] > 0:
                    lines.append(f"{indent}ANTENNAGATEAREA {gate_area[pin]:.4f} ;\n")
                    gated += 1
                if diff_area[pin] > 0:
                    lines.append(f"{indent}ANTENNADIFFAREA {diff_area[pin]:.4f} ;\n")
                written += 1
                pin = None
    if written != len(gate_area):
        sys.exit(f"[ERROR FLW-0997] {written} pins written for {len(gate_area)} ports.")
    with open(out_path + ".tmp", "w") as target:
        target.writelines(lines)
    os.replace(out_path + ".tmp", out_path)
    print(f"[INFO FLW-0998] {written} pins written to {out_path}, {gated} of them with a gate area.")


main()
