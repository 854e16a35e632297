# Global route

# The stock stage stops on any overflow in its incremental passes. This one
# routes without overflow where it can, and otherwise routes once with the
# congestion allowed (run 5, where the SRAM pins sat in routing cells that the
# macros covered) and leaves antenna repair to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Find pin access, then route
pin_access
set routed_clean [expr {![catch {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 50 -verbose
} message]}]
if {!$routed_clean} {
  puts "Global route: $message; routing again with the congestion allowed"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 5 -allow_congestion -verbose
}

# Repair antennas on the global routes
# Diodes go in by incremental routing, which needs a route without overflow.
if {$routed_clean} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Write the guides and the database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
