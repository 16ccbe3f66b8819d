# Base revision settings

# Core grid straps on M5 and M6, each pitch holding one VDD and one VSS strap
export PDN_M5_PITCH = 10.8
export PDN_M5_SPACING = 5.28
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M6_SPACING = 2.412
