source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/6_2_route_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# fillers
# plain fillers only, because decap cells added after routing can break spacing to the wires
# each gap takes the fillers of its neighbours' threshold voltage, so every flavour is given
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set taps_before [llength [get_cells -quiet -filter "ref_name == $tap_cell" *]]
filler_placement $filler_cells
global_connect
check_placement
check_supplies $block
set taps_after [llength [get_cells -quiet -filter "ref_name == $tap_cell" *]]
if {$taps_after != $taps_before || $taps_after == 0} {
  error "taps changed from $taps_before to $taps_after"
}

# every site of every row is taken by a cell or lies under a macro
proc count_row_gaps {block} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set spans [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set gaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered {}
    if {[dict exists $spans [$box yMin]]} {
      set covered [dict get $spans [$box yMin]]
    }
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1} {
        lappend covered [list $x0 $x1]
      }
    }
    lappend covered [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x && $x < [$box xMax]} {
        if {$gaps < 10} {
          puts [format "row gap: %s from %.3f to %.3f um" [$row getName] [expr {$x / $unit}] \
            [expr {min($x0, [$box xMax]) / $unit}]]
        }
        incr gaps
      }
      set x [expr {max($x, $x1)}]
    }
  }
  return $gaps
}
set gaps [count_row_gaps $block]
if {$gaps > 0} {
  error "$gaps gaps left in the rows"
}

# the fillers against the routes
set check_report [file normalize $results/reports]/6_final_check.rpt
drt::check_drc -output_file $check_report
set file [open $check_report]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
if {$violations > 0} {
  error "$violations router violations after the fillers"
}

# final database and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results/6_final.v

# final timing at SS on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
set stage 6_final
source flow/stage_report.tcl
source scripts/clock_report.tcl
