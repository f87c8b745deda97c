# a simple RST table, columns as wide as their widest cell
proc rst_table {header rows} {
  set widths {}
  foreach column [lsearch -all $header *] {
    set width [string length [lindex $header $column]]
    foreach cells $rows {
      set width [expr {max($width, [string length [lindex $cells $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [rst_row $widths $header] $rule]
  foreach cells $rows {
    lappend lines [rst_row $widths $cells]
  }
  lappend lines $rule
  join $lines \n
}

proc rst_row {widths cells} {
  string trimright [join [lmap width $widths cell $cells {format "%-${width}s" $cell}] "  "]
}
