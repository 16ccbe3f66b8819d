# Veena-PPE ECO revision, functional mode

# Take every clock, exception and budget of the base revision
source [file join [file dirname [info script]] veena_ppe_func.sdc]

# Raise the read-channel input delay for the controller's ECC status check
port_budget $core_clock rd_* 550 450

# Raise the write-channel output delay
port_budget $core_clock wr_* 450 500
