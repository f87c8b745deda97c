source flow/settings.tcl

# libraries of one corner
# one corner a session, because with several loaded every view takes the slow corner's
# clock-to-output, which hides hold at the top
set corner $::env(VIEWS_CORNER)
source flow/libs.tcl
read_corner_libs $corner func
set database $::env(VIEWS_DB)
read_db $database

# constraints without the ports' driving cells
# the model would count the driving cell into every arc, the clock ports' too, so the
# mode's constraints are read with set_driving_cell skipped and the SoC brings its own
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# constraints of the mode
# one mode a session, because the two modes hold the test ports in opposite states
# write_sdc names the register that each port budget was resolved to, so the file
# needs none of the helper that the mode's constraints source
set mode [file rootname [file tail $sdc_file]]
set views $::env(VIEWS_DIR)
set file_stem $::env(VIEWS_NAME)
set grade_tag $::env(GRADE_TAG)
file mkdir $views
set mode_sdc $views/${file_stem}${grade_tag}_${mode}_$corner.sdc
write_sdc $mode_sdc

# shift mode and the other speed grades have constraints only
if {$mode ne "func" || $grade_tag ne ""} {
  exit
}

# parasitics
set spef $views/${file_stem}_$corner.spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  # a database without detailed routes has nothing to extract, so its views take the
  # global-route estimate and are marked as estimates in the log
  puts "views: no detailed routes in [file tail $database], parasitics are the global-route estimate"
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  read_guides [file rootname $database].guide
  estimate_parasitics -global_routing -spef_file $spef
}

# views
set lib_file $views/${file_stem}_$corner.lib
write_timing_model -library_name ${file_stem}_$corner -cell_name $top $lib_file

# port arcs of the model
# write_timing_model derates the setup and hold arcs but not the clock-to-output arcs, and
# gives the clock tree arcs the nominal insertion. A top at an ideal clock takes that
# insertion off the port arcs, the least for setup and the most for hold, while a port
# budget counts from a register that may arrive anywhere between the earliest derated
# insertion and the latest. So the clock-to-output arcs take the derates, and every port
# arc the spread from the insertion taken off to the far derated one.
# the spread is counted two points past the derates, because OpenSTA reads the late
# arrivals behind the clock muxes up to 1.8% later than this timer (a late slew of 32.0 ps
# at u_clkgen.u_mux_ring, against 19.4 ps here)
set spread_guard 0.02
set early_derate 1.0
set late_derate 1.0
set latency_free_inputs {}
set file [open $mode_sdc]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
    set ${side}_derate $value
  } elseif {[regexp {^set_timing_derate\M} $line] && ![regexp {get_lib_cells} $line]} {
    error "views: derate not read ($line)"
  }
  # an input bounded only by a maximum delay without clock latency (rst_n) is timed at the
  # top from its pin, where no insertion is taken off, so its arcs take the whole late one
  if {[regexp {^set_max_delay\M} $line] && [regexp {\s-ignore_clock_latency\M} $line]
      && [regexp {\s-from\s+(.*)} $line -> from]} {
    regsub {\s-(to|through)\M.*} $from {} from
    foreach {all port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend latency_free_inputs $port
    }
  }
}

# the value lines of every table, with the pin, timing group and table they stand in
proc change_tables {lines change} {
  set pin ""
  set related ""
  set type ""
  set early 0
  set table ""
  set result {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    }
    if {[regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table ne ""} {
      set line [{*}$change $pin $related $type $early $table $line]
    }
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    lappend result $line
  }
  return $result
}

proc scale_values {line scale offset} {
  set pattern {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
  set values [regexp -all -inline -- $pattern $line]
  regsub -all -- $pattern $line %s template
  format $template {*}[lmap value $values {format %.2f [expr {$value * $scale + $offset}]}]
}

# insertion of each clock pin, rising edge at the smallest slew
proc read_insertion {pin related type early table line} {
  if {$type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise"
      && ![dict exists $::insertion $pin $type]} {
    dict set ::insertion $pin $type [lindex [regexp -inline {[-0-9.]+} $line] 0]
  }
  return $line
}

proc widen_arcs {pin related type early table line} {
  if {$related eq "" || $type in {min_pulse_width minimum_period}} {
    return $line
  }
  if {![dict exists $::insertion $related min_clock_tree_path] || ![dict exists $::insertion $related max_clock_tree_path]} {
    error "views: $related has no clock tree arcs"
  }
  set least [dict get $::insertion $related min_clock_tree_path]
  set most [dict get $::insertion $related max_clock_tree_path]
  set latest [expr {($::late_derate + $::spread_guard) * $most}]
  set earliest [expr {($::early_derate - $::spread_guard) * $least}]
  switch -regexp -- $type {
    {^(setup|recovery)_} {
      if {$pin in $::latency_free_inputs} {
        return [scale_values $line 1 $latest]
      }
      return [scale_values $line 1 [expr {$latest - $least}]]
    }
    {^(hold|removal)_} {
      return [scale_values $line 1 [expr {$most - $earliest}]]
    }
    {^rising_edge$} {
      if {$table ni {cell_rise cell_fall}} {
        return $line
      }
      if {$early} {
        return [scale_values $line $::early_derate [expr {$least - $latest}]]
      }
      return [scale_values $line $::late_derate [expr {$most - $earliest}]]
    }
  }
  error "views: no rule for $type arcs of $pin"
}

set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set insertion [dict create]
change_tables $lines read_insertion
set file [open $lib_file w]
puts -nonewline $file [join [change_tables $lines widen_arcs] \n]
close $file

write_abstract_lef $views/$file_stem.lef
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$file_stem.v
