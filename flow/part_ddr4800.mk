# DDR5-4800 speed grade settings

# Core grid straps on M5 and M6 at a finer pitch for the higher supply
# current, and M6 straps of its own over the reclaim queue
export PDN_M5_PITCH = 5.4
export PDN_M5_SPACING = 2.58
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 4.32
export PDN_M6_SPACING = 1.872
export PDN_SMALL_MACRO_M6_PITCH = 1.08

# Flip-flops stay LVT through timing repair
export KEEP_FLOPS_LVT = 1

# Buffer wires longer than this, in um, after the scan chains are ordered
# by leaf and before setup repair after the clock tree
export LONG_WIRE_MAX = 100
