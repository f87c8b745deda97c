# channels between paired register files
# detailed placement ignores soft blockages, so a stage that adds and moves cells closes
# the channels with hard copies and opens them again before it saves the database
proc close_channels {block} {
  set closed {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $closed
}

proc open_channels {closed} {
  foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
  }
}

# router markers and the nets at them
# the checker runs on the whole design at once, so it sees no false markers at tile edges
proc check_markers {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  list [llength [regexp -all -inline -line {^\s*violation type} $text]] $nets
}

# nets routed again from their guides
proc route_again {block nets route_args drc_report} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args -output_drc $drc_report
}

# the nets at any marker routed again once, then checked
proc clear_markers {block route_args drc_report check_report} {
  lassign [check_markers $check_report] violations nets
  if {$violations > 0} {
    puts "routing again: $nets"
    route_again $block $nets $route_args $drc_report
    lassign [check_markers $check_report] violations nets
  }
  list $violations $nets
}
