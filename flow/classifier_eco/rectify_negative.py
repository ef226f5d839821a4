"""A bad input for rectify.py: the patched netlist with the data inputs of two
registers of the register block swapped, a wiring fault that the proof must
reject. Usage: rectify_negative.py NETLIST FIRST SECOND > NETLIST_COPY"""
import re
import sys

path, first, second = sys.argv[1:4]
text = open(path).read()
module = re.search(r"^module \S*apb_registers\S*\s*\(.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit("rectify_negative: no register block in " + path)
body = module.group(0)
data = {}
for base in (first, second):
    cell = re.search(r"^\s*sky130_fd_sc_hd__\w+ \\" + re.escape(base) + r"\$\S*\s*\((.*?)\);", body, re.S | re.M)
    if not cell:
        sys.exit(f"rectify_negative: no register {base} in the register block")
    data[base] = (cell, re.search(r"\.D\(([^()]*)\)", cell.group(1)).group(1))
# Each register's statement takes the other's data net.
edits = sorted(((data[base][0].span(), data[base][0].group(0).replace(f".D({data[base][1]})", f".D({data[other][1]})"))
                for base, other in ((first, second), (second, first))), reverse=True)
for (start, end), statement in edits:
    body = body[:start] + statement + body[end:]
sys.stdout.write(text[:module.start()] + body + text[module.end():])
print(f"rectify_negative: data inputs of {first} and {second} swapped", file=sys.stderr)
