source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set grade $::env(GRADE)
set file_stem $::env(VIEWS_NAME)
set tag $::env(GRADE_TAG)
set crossing_name $::env(CROSSING_NAME)
set faults {}

set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/$file_stem.lef"}]
set lib_file [expr {[info exists ::env(LIB)] ? $::env(LIB) : "$views/${file_stem}_$corner.lib"}]

# ports of the top level
set source [open rtl/$top.sv]
set text [read $source]
close $source
regexp {module\s+\w+\s*#\s*\(.*?\)\s*\((.*?)\);} $text -> header
set ports [dict create]
foreach {all direction msb lsb name} [regexp -all -inline {(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $header] {
  if {$msb eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}

# timing of each port
# the formatter port runs on clk_q, which the block makes from clk_1x, so its arcs
# are related to clk_1x; ports held by case analysis or bounded only by a maximum
# delay in functional mode need no arc
set expected {
  clk_1x         clock  {}
  adc_data       input  clk_1x
  div_sync       input  clk_1x
  fmt_data       output clk_1x
  fmt_valid      output clk_1x
  fmt_ready      input  clk_1x
  rst_n          free   {}
  clk_ring       clock  {}
  ring_in_data   input  clk_ring
  ring_in_valid  input  clk_ring
  ring_out_data  output clk_ring
  ring_out_valid output clk_ring
  clk_scan       free   {}
  scan_mode      free   {}
  scan_en        free   {}
  scan_in        free   {}
  scan_out       free   {}
}
proc expectation {port} {
  regsub {\[\d+\]$} $port {} base
  foreach {port_name kind clock} $::expected {
    if {$port_name eq $base} {
      return [list $kind $clock]
    }
  }
  lappend ::faults "$port is not in the table of expected ports"
  return {free {}}
}

# edge of each port, from the pin regions of the outline
proc port_edge {port} {
  regsub {\[\d+\]$} $port {} base
  foreach {edge from to patterns} $::pin_regions {
    foreach pattern $patterns {
      regsub {\[\*\]$} $pattern {} pattern
      if {$pattern eq $base} {
        return $edge
      }
    }
  }
  lappend ::faults "$port is in no pin region of the $::outline outline"
  return ""
}

# liberty
# reading it in the timer checks its syntax, and its pins and arcs are taken from the text
read_liberty $lib_file
set source [open $lib_file]
set depth 0
set pin ""
set pin_depth 0
set pins [dict create]
set arcs {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_depth $depth
    dict set pins $pin {direction "" clock false}
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> value]} {
    dict set pins $pin direction $value
  } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*(\w+)} $line -> value]} {
    dict set pins $pin clock $value
  } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> value]} {
    set related $value
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
    lappend arcs [list $pin [expr {[info exists related] ? $related : ""}] $value]
    unset -nocomplain related
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin ne "" && $depth <= $pin_depth} {
    set pin ""
  }
}
close $source

foreach port [dict keys $ports] {
  if {![dict exists $pins $port]} {
    lappend faults "liberty: port $port has no pin"
    continue
  }
  lassign [expectation $port] kind clock
  set direction [dict get $pins $port direction]
  if {$direction ne [dict get $ports $port]} {
    lappend faults "liberty: $port is $direction, the top has [dict get $ports $port]"
  }
  set types [lmap arc $arcs {expr {[lindex $arc 0] eq $port ? "[lindex $arc 1]:[lindex $arc 2]" : [continue]}}]
  switch $kind {
    clock {
      if {[dict get $pins $port clock] ne "true"} {
        lappend faults "liberty: $port is not a clock pin"
      }
      foreach type {minimum_period min_clock_tree_path max_clock_tree_path} {
        if {[lsearch -glob $types *:$type] < 0} {
          lappend faults "liberty: $port has no $type arc"
        }
      }
    }
    input {
      foreach type {setup_rising hold_rising} {
        if {"$clock:$type" ni $types} {
          lappend faults "liberty: $port has no $type arc to $clock"
        }
      }
    }
    output {
      if {"$clock:rising_edge" ni $types} {
        lappend faults "liberty: $port has no arc from $clock"
      }
    }
  }
}
foreach pin [dict keys $pins] {
  if {![dict exists $ports $pin]} {
    lappend faults "liberty: pin $pin is no port of the top"
  }
}

# abstract
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  lappend faults "lef: no macro $top"
} else {
  set width [$master getWidth]
  set height [$master getHeight]
  set terms [dict create]
  foreach term [$master getMTerms] {
    dict set terms [$term getName] $term
  }
  foreach port [dict keys $ports] {
    if {![dict exists $terms $port]} {
      lappend faults "lef: port $port has no pin"
      continue
    }
    set term [dict get $terms $port]
    if {[string tolower [$term getIoType]] ne [dict get $ports $port]} {
      lappend faults "lef: $port is [$term getIoType], the top has [dict get $ports $port]"
    }
    set boxes {}
    foreach mpin [$term getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      lappend faults "lef: $port has no shape"
      continue
    }
    set side [port_edge $port]
    if {$side eq ""} continue
    foreach box $boxes {
      set on_side [switch $side {
        west {expr {[$box xMin] == 0}}
        east {expr {[$box xMax] == $width}}
        south {expr {[$box yMin] == 0}}
        north {expr {[$box yMax] == $height}}
      }]
      if {!$on_side} {
        lappend faults "lef: $port has a shape off the $side edge"
      }
    }
  }
  set supplies {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      set layers {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[lsort -unique $layers] ne "M8"} {
        lappend faults "lef: supply $name is on [lsort -unique $layers], not on the M8 straps"
      }
      lappend supplies $type
    } elseif {![dict exists $ports $name]} {
      lappend faults "lef: pin $name is no port of the top"
    }
  }
  if {[lsort $supplies] ne {GROUND POWER}} {
    lappend faults "lef: supplies [lsort $supplies], not one power and one ground"
  }
}

# files of the hand-off
# every view is written from the database, and the layout and crossing tables
# are copied with their own times, so none may be older than the database
set database $::env(VIEWS_DB)
set database_time [file mtime $database]
set names [list $file_stem.lef $file_stem.v ${file_stem}_$corner.lib ${file_stem}_$corner.spef \
  ${file_stem}${tag}_func_$corner.sdc ${file_stem}${tag}_shift_$corner.sdc ${crossing_name}${tag}_$corner.rst]
if {$::env(VIEWS_LAYOUT)} {
  lappend names $file_stem.gds
}
foreach file_name $names {
  set path $views/$file_name
  if {![file isfile $path]} {
    lappend faults "hand-off: $file_name is missing"
  } elseif {[file mtime $path] < $database_time} {
    lappend faults "hand-off: $file_name is older than [file tail $database]"
  }
}

# the folder holds the hand-off of every grade and nothing else
set known $::env(VIEWS_FILES)
foreach file_name $names {
  if {$file_name ni $known} {
    lappend faults "hand-off: $file_name is not in the list of hand-off files"
  }
}
foreach path [glob -nocomplain -types f -directory $views *] {
  if {[file tail $path] ni $known} {
    lappend faults "hand-off: [file tail $path] is no view of [file tail $database]"
  }
}

# constraints of both modes
# a view stands alone, so it sources nothing and names no file outside itself
proc sdc_commands {path} {
  set source [open $path]
  set text [read $source]
  close $source
  split [regsub -all {\\\n\s*} $text " "] \n
}
set delays [dict create]
foreach mode {func shift} {
  set sdc_name ${file_stem}${tag}_${mode}_$corner.sdc
  if {![file isfile $views/$sdc_name]} continue
  foreach line [sdc_commands $views/$sdc_name] {
    if {[regexp {^\s*source\M} $line]} {
      lappend faults "$sdc_name: sources a file ([string trim $line])"
    }
    if {[regexp {(?:^|[\s\{\["'])(/[^\s/\}\]"']+/\S*)} $line -> path]} {
      lappend faults "$sdc_name: names the path $path"
    }
    if {$mode ne "shift" || ![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} continue
    if {![regexp {\s-clock\s+(?:\[get_clocks\s+\{?([^\s\}\]]+)\}?\]|([^\s\[]+))} $line -> clock bare]} {
      lappend faults "$sdc_name: no clock read in ($line)"
      continue
    }
    append clock $bare
    set bounds [lmap bound {min max} {expr {[regexp "\\s-$bound\\M" $line] ? $bound : [continue]}}]
    if {[llength $bounds] == 0} {
      set bounds {min max}
    }
    set found [regexp -all -inline {get_ports\s+\{([^\}]+)\}} $line]
    if {[llength $found] == 0} {
      lappend faults "$sdc_name: no port read in ($line)"
      continue
    }
    foreach {all port_names} $found {
      foreach port $port_names {
        foreach bound $bounds {
          dict lappend delays $command,$port,$bound $clock
        }
      }
    }
  }
}

# speed grade of the functional constraints
# clk_h and clk_q take twice and four times clk_1x's setup uncertainty
set func_sdc ${file_stem}${tag}_func_$corner.sdc
if {[file isfile $views/$func_sdc]} {
  set uncertainty $::env(CLK_1X_SETUP_UNCERTAINTY)
  set expected [dict create "period of clk_1x" $::env(CLK_1X_PERIOD) "setup uncertainty of clk_1x" $uncertainty \
    "setup uncertainty of clk_h" [expr {2 * $uncertainty}] "setup uncertainty of clk_q" [expr {4 * $uncertainty}]]
  set found [dict create]
  foreach line [sdc_commands $views/$func_sdc] {
    if {[regexp {^\s*create_clock\M.*\s-name\s+(\S+).*\s-period\s+([0-9.]+)} $line -> clock value]} {
      dict set found "period of $clock" $value
    } elseif {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\{?(\w+)\}?\s*$} $line -> value clock]} {
      dict set found "setup uncertainty of $clock" $value
    }
  }
  dict for {quantity value} $expected {
    if {![dict exists $found $quantity]} {
      lappend faults "$func_sdc: no $quantity read"
    } elseif {abs([dict get $found $quantity] - $value) > 0.001} {
      lappend faults "$func_sdc: $quantity is [dict get $found $quantity] ps, the $grade grade has $value ps"
    }
  }
}

# budgets of the scan ports in shift mode
set scan_bits 0
set shift_sdc ${file_stem}${tag}_shift_$corner.sdc
if {[file isfile $views/$shift_sdc]} {
  foreach port [dict keys $ports] {
    regsub {\[\d+\]$} $port {} base
    switch $base {
      scan_in {
        set command set_input_delay
      }
      scan_out {
        set command set_output_delay
      }
      default continue
    }
    incr scan_bits
    foreach bound {min max} {
      set key $command,$port,$bound
      if {![dict exists $delays $key]} {
        lappend faults "$shift_sdc: $port has no $bound [lindex [split $command _] 1] delay"
      } elseif {"clk_scan" ni [dict get $delays $key]} {
        lappend faults "$shift_sdc: $port has its $bound delay on [dict get $delays $key], not on clk_scan"
      }
    }
  }
  if {$scan_bits == 0} {
    lappend faults "$shift_sdc: the top has no scan port bits to check"
  }
}

# crossing table of the corner, the grade and the database
set period [expr {round($::env(CLK_1X_PERIOD))}]
set table_name ${crossing_name}${tag}_$corner.rst
if {[file isfile $views/$table_name]} {
  set source [open $views/$table_name]
  set text [read $source]
  close $source
  if {![string match "Crossings at $corner on [file tail $database] with clk_1x at $period ps,*" $text]} {
    lappend faults "$table_name: not the table of $corner at clk_1x $period ps on [file tail $database]"
  }
  if {![regexp -line {^crossing_table: pass,} $text]} {
    lappend faults "$table_name: has no pass line"
  }
}

# port slacks of the model against the flat block
# OpenSTA times the view netlist with its SPEF and the model at a test top, both under the
# functional SDC of the corner, and pairs each port bit's worst setup and hold slack by the
# clock at the register end; the model may read less slack, never more, and 0.01 ps is
# allowed because its tables are written to that
set tolerance 0.01
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set slacks [dict create flat {} model {}]
foreach design {flat model} {
  set log $views/logs/port_slacks${tag}_${design}_$corner.log
  set ::env(PORT_DESIGN) $design
  set ::env(PORT_SDC) $views/$func_sdc
  set ::env(PORT_NETLIST) $views/$file_stem.v
  set ::env(PORT_SPEF) $views/${file_stem}_$corner.spef
  set ::env(PORT_MODEL) $views/logs/${file_stem}${tag}_model_$corner
  set ::env(LIB) $lib_file
  if {[catch {exec sta -no_splash -threads $threads -exit [file join [file dirname [info script]] port_slacks.tcl] >& $log}]} {
    lappend faults "ports: the $design timing did not finish ($log)"
    continue
  }
  set source [open $log]
  set finished 0
  while {[gets $source line] >= 0} {
    if {[regexp {^port_slacks (\S+) (setup|hold) (\S+) (\S+)$} $line -> port check clock slack]} {
      dict set slacks $design [list $port $check $clock] $slack
    } elseif {[regexp {^port_slacks: } $line]} {
      set finished 1
    }
  }
  close $source
  if {!$finished} {
    lappend faults "ports: the $design timing has no end line ($log)"
  }
}
if {[dict size [dict get $slacks flat]] == 0} {
  lappend faults "ports: no port slack on the flat block"
}
set worst [dict create]
dict for {key flat} [dict get $slacks flat] {
  lassign $key port check clock
  if {![dict exists $slacks model $key]} {
    lappend faults [format "ports: %s %s on %s is not timed on the model, %.2f ps flat" $port $check $clock $flat]
    continue
  }
  set model [dict get $slacks model $key]
  set difference [expr {$model - $flat}]
  puts [format "ports %s %-16s %-5s %-8s model %10.2f flat %10.2f difference %+8.2f" $corner $port $check $clock $model $flat $difference]
  if {$difference > $tolerance} {
    lappend faults [format "ports: %s %s on %s reads %.2f ps on the model, %.2f ps flat (%+.2f ps)" \
      $port $check $clock $model $flat $difference]
  }
  if {![dict exists $worst $check] || $difference > [lindex [dict get $worst $check] 0]} {
    dict set worst $check [list $difference $port $clock $model $flat]
  }
}
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    puts [format "check_views: %s %s model minus flat slack, %s: %+.2f ps at %s on %s (model %.2f, flat %.2f ps)" \
      $grade $corner $check {*}[dict get $worst $check]]
  }
}

# result
set count [dict size $ports]
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "check_views: FAIL, $fault"
  }
  exit 1
}
puts "check_views: pass, $corner liberty and lef match the $count port bits of the top, arcs and sides as expected"
puts "check_views: pass, $grade $corner hand-off of [llength $names] files no older than [file tail $database],\
  SDC of both modes standing alone with clk_1x at $period ps, $scan_bits scan port bits with shift budgets on clk_scan"
puts "check_views: pass, $grade $corner model reads no more slack than the flat block at any of\
  [dict size [dict get $slacks flat]] port slacks"
