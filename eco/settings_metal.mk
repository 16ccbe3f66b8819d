# Metal-only ECO settings

# Route the patch's nets on M2 to M4 only, so that V4 and every layer
# from M5 up keep the base's masks. The first patch routed on M2 to M7
# changed every metal layer for 55 nets of about 30 um.
METAL_ECO_BOTTOM_LAYER = M2
METAL_ECO_TOP_LAYER = M4

# Masks that the ECO may change in the GDS. Old wiring stays, cut only by
# the V1 vias of lost pins, and the new wires and branches lie on M2 to
# M4. M1 stays as drawn, since each V1 lands inside its cell pin.
METAL_ECO_MASKS = V1 M2 V2 M3 V3 M4
