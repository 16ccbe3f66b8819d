# Base revision settings

# Core grid straps on M5 and M6, each pitch holding one VDD and one VSS strap
export PDN_M5_PITCH = 10.8
export PDN_M5_SPACING = 5.28
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M6_SPACING = 2.412

# Spare islands on a 21 um grid: 78 islands and 89.8 um2, against 81 and
# 93.3 um2 at the faster part's 20 um (doc/floorplan.rst, "Spare cells")
export SPARE_PITCH = 21

# Remove the tie cells that the scan outputs' constants leave driving
# nothing after stitching (flow/tie_cleanup.tcl)
export REMOVE_IDLE_TIES = 1

# Hold repair after the tree may use the kit's hold buffers, which the
# platform keeps out of repair (flow/cts_repair.tcl). On the same tree
# they took the base's hold buffers from 1,752 to 1,031 and its routed
# utilization from 52.95% to 52.72% (runs/r24_utilization.rst)
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
