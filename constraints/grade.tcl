# the speed grade of the functional constraints, from the mode variables that each
# sign-off configuration and the layout flow set: clk_1x's period and its setup
# uncertainty, in ps; an unset or malformed value stops the reading of the constraints
foreach name {CLK_1X_PERIOD CLK_1X_SETUP_UNCERTAINTY} {
  if {[info exists ::$name]} {
    set value [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set value $::env($name)
  } else {
    error "grade.tcl: $name (ps) is not set"
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "grade.tcl: $name is '$value', not a time in ps"
  }
  set [string tolower $name] $value
}
