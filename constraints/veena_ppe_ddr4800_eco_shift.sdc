# Veena-PPE DDR5-4800 ECO revision, scan shift mode

# Take the DDR5-4800 speed grade's shift constraints unchanged
source [file join [file dirname [info script]] veena_ppe_ddr4800_shift.sdc]
