# ECO settings of the DDR5-4800 speed grade

ECO_FUNC_SDC = constraints/veena_ppe_ddr4800_eco_func.sdc
ECO_SHIFT_SDC = constraints/veena_ppe_ddr4800_eco_shift.sdc
ECO_CONFIG = signoff/veena_ppe_ddr4800_eco.toml
ECO_NAME = ddr4800_eco

# Repair the read data inputs first, then the read request's ready, which
# drives that register's load enables, then the moved remap ports and the
# write channel
ECO_REPAIR_GROUPS = {rd_rsp_*} {rd_req_ready} {remap_*} {wr_*}

# Mend hold on the routed ECO's extracted wires, since the moved remap
# nets leave their old neighbours with less coupling at the fast corner
ECO_ROUTED_HOLD = 1
