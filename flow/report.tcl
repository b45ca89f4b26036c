# Stage report

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] utilization.tcl]
set stage $::env(STAGE)

# Read the stage and time it at the slow corner
read_db $::env(STAGE_DB)
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
estimate_parasitics -placement

# Sum the worst path to each endpoint by clock
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set worst 1e30
  set total 0.0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [$path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  dict set wns $clock [expr {$worst > 1e29 ? "none" : [format %.3f [sta::time_sta_ui $worst]]}]
  dict set tns $clock [format %.3f [sta::time_sta_ui $total]]
}

# Write the figures
set lines [list "stage $stage"]
dict for {name value} [project_utilization] {
  lappend lines [format "%-24s %.2f" $name $value]
}
lappend lines [format "%-24s %d" instances [llength [[ord::get_db_block] getInsts]]]
foreach clock $clocks {
  lappend lines [format "%-24s %s" wns_${clock}_ns [dict get $wns $clock]]
  lappend lines [format "%-24s %s" tns_${clock}_ns [dict get $tns $clock]]
}
set report [open $report_dir/$stage.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Write the worst paths of each clock
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/${stage}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
