# Stage report

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] utilization.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
set stage $::env(STAGE)

# Read the stage, with port budgets on the tree once it is built
read_db $::env(STAGE_DB)
if {$stage ni {floorplan placed}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_wire_values
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# Estimate the wires, or extract them once routed
if {$stage in {routed final}} {
  read_extracted $report_dir/${stage}_report.spef
  file delete $report_dir/${stage}_report.spef
} else {
  estimate_parasitics -placement
}

# Give back the worst and total slack of a clock's endpoints, in ns
proc slack_summary {clock corner delay} {
  set worst 1e30
  set total 0.0
  foreach path_end [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [$path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst > 1e29} {
    return {none 0.000}
  }
  return [list [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]]]
}

# Count the instances that are not fill
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill
  } else {
    incr cells
  }
}

# Write the figures
set lines [list "stage $stage"]
dict for {name value} [project_utilization] {
  lappend lines [format "%-28s %.2f" $name $value]
}
lappend lines [format "%-28s %d" instances $cells]
lappend lines [format "%-28s %d" fill_cells $fill]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach corner $timing_corners {
  foreach delay {max min} check {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.3f [sta::time_sta_ui [$worst slack]]]}]
    lappend lines [format "%-28s %s" ${check}_wns_${corner}_ns $slack]
  }
  foreach clock $clocks {
    lassign [slack_summary $clock $corner max] worst total
    lappend lines [format "%-28s %s" setup_wns_${clock}_${corner}_ns $worst]
    lappend lines [format "%-28s %s" setup_tns_${clock}_${corner}_ns $total]
  }
  foreach clock $clocks {
    lassign [slack_summary $clock $corner min] worst total
    lappend lines [format "%-28s %s" hold_wns_${clock}_${corner}_ns $worst]
    lappend lines [format "%-28s %s" hold_tns_${clock}_${corner}_ns $total]
  }
}
if {$stage ni {floorplan placed}} {
  set margin [report_macro_clocks $report_dir/${stage}_macro_clocks.rpt]
  lappend lines [format "%-28s %.3f" macro_clock_lead_ns $margin]
}
if {[file exists $report_dir/${stage}_counts.rpt]} {
  set file [open $report_dir/${stage}_counts.rpt]
  lappend lines {*}[split [string trim [read $file]] \n]
  close $file
}
set report [open $report_dir/$stage.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Write the worst paths of each clock and the limit checks
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
if {$stage ni {floorplan placed}} {
  report_clock_skew > $report_dir/${stage}_skew.rpt
}
