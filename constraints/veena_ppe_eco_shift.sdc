# Veena-PPE ECO revision, scan shift mode

# Take the base revision's shift constraints unchanged
source [file join [file dirname [info script]] veena_ppe_shift.sdc]
