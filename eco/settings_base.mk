# ECO settings of the 1.0 GHz base revision

ECO_FUNC_SDC = constraints/veena_ppe_eco_func.sdc
ECO_SHIFT_SDC = constraints/veena_ppe_eco_shift.sdc
ECO_CONFIG = signoff/veena_ppe_eco.toml
ECO_NAME = eco

# Repair every read, write and remap port in one group
ECO_REPAIR_GROUPS = {rd_* wr_* remap_*}
