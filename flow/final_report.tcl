source flow/settings.tcl
source flow/libs.tcl

# final timing of the routed block in one mode at one corner and grade, on the final
# extraction, one session each, as sign-off times it
set corner $::env(REPORT_CORNER)
set mode [session_mode $sdc_file]
read_corner_libs $corner $mode
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set stage $::env(REPORT_STAGE)
source flow/stage_report.tcl
