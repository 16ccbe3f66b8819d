# Port delays of the ECO constraints

set delays_file $::env(ECO_SDC_DELAYS)
# Remove the last result, so that a failed run leaves none behind
file delete -force $delays_file

# Load the routed block
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SDC_DATABASE)
puts "Read $::env(ECO_SDC_DATABASE)"

# Read the constraints with the clock tree left unmarked, so that each port
# budget is set against the ideal clock. The delay values are the same, and
# the search for the register at the mean arrival is skipped.
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
  puts "Read $sdc"
}

# Write the constraints as the timer holds them
set sdc_file $::env(OBJECTS_DIR)/eco_sdc_delays.sdc
write_sdc -no_timestamp $sdc_file
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in

# Head them with the database and the files read
set delays_out [open $delays_file.new w]
puts $delays_out "# database $::env(ECO_SDC_DATABASE)"
puts $delays_out "# constraints $::env(ECO_SDC_FILES)"
puts -nonewline $delays_out $sdc_text
close $delays_out
file rename -force $delays_file.new $delays_file
puts "Wrote the port delays to $delays_file"
