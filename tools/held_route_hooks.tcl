# Router options and wiring check of the held routing

# Cure antennas by metal bridges alone, since a metal-only change may add
# no diode
set ::held_route_options {-bridge_antennas}

# Count opens, loops and vias beside their pins on the routed nets
proc wiring_faults {} {
  return [check_wiring]
}
