# Mode-decision unit, constraints for the flow

# Leave scan_en and test_mode free, so that one run repairs both modes
set test_ports_free 1

if {[info exists ::env(MDU_CONSTRAINTS)]} {
  source $::env(MDU_CONSTRAINTS)/mdu_func.sdc
} else {
  source constraints/mdu_func.sdc
}


# Reset pins through the test-mode bypass
# With test_mode left free, each raw reset pin reaches register reset inputs
# through its synchronizer's bypass multiplexer, behind the register port's
# 20 ns input budget. In functional use test_mode is 0 and these paths do not
# exist, and in shift both clocks run at 40 ns, so bound them by the shift
# period here to keep repair off them.
set_max_delay 40.0 -from [get_ports {rst_n reg_rst_n}]
