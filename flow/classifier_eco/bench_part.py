import sys

# BENCH PART OF THE PATCH
# Every file of the patch but the RTL's.
part = []
keep = False
for line in open(sys.argv[1]):
    if line.startswith("diff --git "):
        keep = not line.split()[2].startswith("a/rtl/")
    if keep:
        part.append(line)
sys.stdout.write("".join(part))
