# Metal-only ECO settings

# Route the patch's nets on M2 to M4 only, so that V4 and every layer
# from M5 up keep the base's masks. The first patch routed on M2 to M7
# changed every metal layer for 55 nets of about 30 um.
METAL_ECO_BOTTOM_LAYER = M2
METAL_ECO_TOP_LAYER = M4
