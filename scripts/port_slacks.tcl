set top zanzibar_prml
set corner $::env(CORNER)
set design $::env(PORT_DESIGN)
set sdc_file $::env(PORT_SDC)
set model_stem $::env(PORT_MODEL)
file mkdir [file dirname $model_stem]

proc sdc_lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  split [regsub -all {\\\n\s*} $text " "] \n
}

# flat block
if {$design eq "flat"} {
  source [file join [file dirname [file normalize [info script]]] .. tests corner_libs.tcl]
  read_verilog $::env(PORT_NETLIST)
  link_design $top
  read_spef $::env(PORT_SPEF)
  read_sdc $sdc_file
}

# model at a test top with the block's ports
if {$design eq "model"} {
  set lib_file $::env(LIB)
  read_liberty $lib_file
  set source [open $lib_file]
  set text [read $source]
  close $source
  set directions [dict create]
  set bits [dict create]
  foreach {all name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    set bit {}
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name $direction
    dict lappend bits $name {*}$bit
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[llength [dict get $bits $name]] > 0} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $model_stem.v
  set file [open $wrapper w]
  puts $file "module ${top}_model ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_model

  # the views' constraints as a top reads them for the model
  # clocks stay ideal, so that the timer takes the model's clock tree arcs for the block's
  # insertion, as at a top whose tree is balanced to it; the budgets count from the clock
  # edge, which that insertion stands for; clocks generated inside the block start at the
  # port of their source; derates are left off, because the model's arcs already carry them
  set port_clocks [dict create]
  set model_sdc {}
  foreach line [sdc_lines $sdc_file] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*(current_design|set_propagated_clock|set_timing_derate)\M} $line]} {
      continue
    }
    if {[regexp {^\s*create_clock\M.*-name\s+(\S+).*\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock port]} {
      dict set port_clocks $port $clock
    } elseif {[regexp {^\s*create_generated_clock\M} $line]} {
      if {![regexp {\s-source\s+\[get_ports \{([^\}]+)\}\]} $line -> port] || ![dict exists $port_clocks $port]} {
        error "no port clock for ($line)"
      }
      set line "[regsub {\[get_pins \{[^\}]+\}\]\s*$} $line {}] -master_clock [dict get $port_clocks $port] -add \[get_ports {$port}\]"
    } elseif {[regexp {^\s*(set_input_delay|set_output_delay)\M} $line]} {
      regsub {\s-reference_pin\s+\[get_pins \{[^\}]+\}\]} $line {} line
    }
    if {[regexp {get_(pins|cells|nets|lib_cells)\M} $line]} {
      error "no counterpart at the model for ($line)"
    }
    lappend model_sdc $line
  }
  set file [open $model_stem.sdc w]
  puts $file [join $model_sdc \n]
  close $file
  read_sdc $model_stem.sdc
}

# worst setup and hold slack of each port bit, for each clock at the register end
# an input's paths are grouped by their capturing clock, an output's are taken from each
# launching clock in turn
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
set count 0
foreach name $ports {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {check delay} {setup max hold min} {
    set worst [dict create]
    set selections [expr {$input ? [list [list -from $port]] : [lmap clock [all_clocks] {list -from $clock -to $port}]}]
    # the timer frees the path ends of one search at the next, so each is read at once
    foreach selection $selections {
      foreach path_end [find_timing_paths {*}$selection -path_delay $delay] {
        if {[$path_end is_unconstrained]} continue
        set clock [clock_name [get_property $path_end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
    }
    dict for {clock slack} $worst {
      puts [format "port_slacks %s %s %s %.3f" $name $check $clock $slack]
      incr count
    }
  }
}
puts "port_slacks: $design $corner, $count slacks on [llength $ports] ports"
