# Synthesis of cir_top

set top $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read libraries, slow corner first so that its units hold
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the technology and cell views for the wire estimate
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Keep every register of the source, storing its true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules that late changes patch, so their gates keep their path
foreach module $::env(KEEP_MODULES) {
  set_keep_hierarchy $module
}

# Read and link the RTL
read_rtl -top $top -parameter SUB_TAPS=$::env(SUB_TAPS) {*}$::env(RTL_FILES)
link_design

# Read the constraints
set sdc_dir [expr {[info exists ::env(SDC_READ_DIR)] ? $::env(SDC_READ_DIR) : ""}]
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}

# Keep the instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Build the netlist
synthesize -effort max
report_results
report_checks -path_count 5 > $report_dir/synth_timing.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area >> $report_dir/synth_cells.rpt
write_netlist -flat -paths $netlist
