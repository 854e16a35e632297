# Global route

# The stock stage stops on any overflow in its incremental passes. This one
# routes once with the congestion allowed, so that the overflow left can be
# read from the congestion report and the detailed router still gets guides.
# In run 6, 30 passes of 50 took 50 minutes without ending, and run 7 stopped
# at its cap of 10 with 4,943 overflow. The cap is 20 passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LAYER_RC_TCL)

# Time the SRAM clock pins on the built tree
# A database whose SDC was written before the fix in the tree stage (run 17
# and earlier) still gives them the placement's ideal -1.1 ns latency.
unset_clock_latency [get_pins *u_macro/A_CLK]

# Route the clock nets at default width and spacing
# With the tree's non-default rule on 4,545 clock nets, run 6's router ran out
# of passes and then took the rule off one net at a time, 10 passes each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: non-default rule taken off $cleared clock nets"

# Find pin access, then route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 20 -allow_congestion -verbose

# Repair on the global routes
# Wires that leave a channel or go round a macro row are longer here than
# the placement's estimate: run 8 reached the detailed router with nets of
# over 400 fF on single-drive cells, since no repair followed this stage.
# The order of repair, legalization and incremental routing is the stock
# stage's. Setup repair is bounded as after the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route: before repair"
report_worst_slack -max
report_tns
# The worst paths and the limit misses on the global routes, before repair,
# for reading what the routes added to the placement's estimate
set grt_report $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $grt_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $grt_report
puts "Global route: worst paths and limit misses before repair in $grt_report"
# Each call sets the pass count and the congestion allowance anew, and the
# default of 50 passes without the allowance stopped run 11 with GRT-0232
# after an hour of incremental routing. The overflow left from the first
# route is only carried along, so five passes serve.
set incremental_args {-congestion_iterations 5 -allow_congestion}
repair_design_helper
global_route -start_incremental {*}$incremental_args
detailed_placement
global_route -end_incremental {*}$incremental_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 200
repair_timing_helper -hold
global_route -start_incremental {*}$incremental_args
detailed_placement
global_route -end_incremental {*}$incremental_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# Leave antenna repair to the detailed router
# Diodes go in by incremental routing, which with overflow left reruns the
# overflow passes: in run 6 the first of three rounds had not ended after
# 30 minutes.

# Report timing on the global routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Write the guides and the database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
