# the place-and-route tool's own commands, under the names that flow/ calls

# routes left with markers are finished by the router's own clean-up pass
proc route_finish {} {
  finish_route
}

proc wiring_faults {} {
  check_wiring
}

# fault count and the signal nets with open pins
proc open_pin_nets {} {
  with_output_to_variable wiring { set faults [check_wiring -verbose] }
  set opens {}
  foreach {match name} [regexp -all -inline -line {^\S+ (\S+) M\d+ \(} $wiring] {
    if {$name ni {VDD VSS} && $name ni $opens} {
      lappend opens $name
    }
  }
  list $faults $opens
}

proc even_clock_tree {} {
  repair_clock_tree -no_timing
}

# hold and electrical repair on a routed database, which extracts and routes again itself
proc repair_routed_hold {margin rules min_layer max_layer} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}
