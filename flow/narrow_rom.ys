# ROMS WITHOUT THE 36-BIT MODE
# Which INITVAL row the 36-bit mode reads on DOA is not settled, so memories marked narrow_ebr are
# mapped here to DP16KD at 18 bits or less before synth_ecp5 maps the rest. The logic cost of a ROM
# bit is twice Yosys's default of 1/16, because a ROM of 19 to 36 bits needs twice the blocks at
# 18 bits. Such a ROM then stays in block RAM or in logic as it did with the 36-bit mode.
memory_libmap -lib flow/narrow_ebr.txt -logic-cost-rom 0.125 a:narrow_ebr
memory_map a:narrow_ebr

# SELF-TEST ROM IN THE 36-BIT MODE
# A ROM has no write port, so synth_ecp5 reads 36 bits through both ports of an 18-bit block. The
# memory marked wide_ebr is offered only the 36-bit mode, so that its board readings test it.
memory_libmap -lib flow/wide_ebr.txt a:wide_ebr
