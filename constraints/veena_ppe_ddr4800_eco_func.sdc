# Veena-PPE DDR5-4800 ECO revision, functional mode

# Take every clock, exception and budget of the DDR5-4800 speed grade
source [file join [file dirname [info script]] veena_ppe_ddr4800_func.sdc]

# Add the controller's ECC status check, which does not scale with the
# period, to the read-channel input share and the write-channel output share
set ecc_check 100

# Raise the read-channel input delay to 45% plus the check
port_budget $core_clock rd_* [expr {[period_share 45] + $ecc_check}] [period_share 45]

# Raise the write-channel output delay to 40% plus the check
port_budget $core_clock wr_* [period_share 45] [expr {[period_share 40] + $ecc_check}]
