# Router's checker around the changed nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_CHECK_DEF)
drt::check_drc -box $::env(HELD_CHECK_BOX) -output_file $::env(HELD_CHECK_OUT)
