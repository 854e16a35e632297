# Global-route parasitics of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Estimate from the stored global routes, as the flow's repair sees them
source $::env(FASTROUTE_TCL)
global_route -start_incremental -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/6_rc_estimate.spef
