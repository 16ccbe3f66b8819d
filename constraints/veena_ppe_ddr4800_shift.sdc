# Veena-PPE DDR5-4800 speed grade, scan shift mode

# Scan shift runs at the tester's 10 ns in every part: take the base revision's shift constraints unchanged
source [file join [file dirname [info script]] veena_ppe_shift.sdc]
