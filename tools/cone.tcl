# Synthesis of an ECO's new logic

set_thread_count $::env(THREADS)

# Read the slow corner and the technology for the wire estimate
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_design_rules -same_polarity

# Read the logic and its cycle
read_rtl -top $::env(CONE_TOP) $::env(CONE_RTL)
link_design
read_sdc $::env(CONE_SDC)

# Build the gates and write them flat
synthesize
report_results
report_cell_usage -flat
write_netlist -flat $::env(CONE_NETLIST)
