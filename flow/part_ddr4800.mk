# DDR5-4800 speed grade settings

# Core grid straps on M5 and M6 at a finer pitch for the higher supply current
export PDN_M5_PITCH = 5.4
export PDN_M5_SPACING = 2.58
export PDN_M6_PITCH = 3.24
export PDN_M6_SPACING = 1.332
