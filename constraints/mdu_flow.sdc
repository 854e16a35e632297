# Mode-decision unit, constraints for the flow

# Leave scan_en and test_mode free, so that one run repairs both modes
set test_ports_free 1

if {[info exists ::env(MDU_CONSTRAINTS)]} {
  source $::env(MDU_CONSTRAINTS)/mdu_func.sdc
} else {
  source constraints/mdu_func.sdc
}
