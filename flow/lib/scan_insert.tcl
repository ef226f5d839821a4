# SCAN FLOPS
# The new SCE pins stay open until the chains are stitched after global
# placement. On the scan_en net they made its timing-driven repair buffer a
# 6,300-pin net at every pass, which took most of the placement time.
scan_replace
