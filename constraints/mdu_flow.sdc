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

# Scan enable and test mode
# Left free here, so that the shift paths into each scan flop's scan data pin
# are timed and get their hold repair. Neither pin changes at speed in any
# mode: the functional mode holds both at 0 and the shift mode at 1, so
# sign-off times no path from them. Their fanout trees span the die, and at the
# core period they took the setup repair's effort (run 16 ended on a scan
# enable pin of an SRAM read register), so bound them by the shift period.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

# Signal transition
# The kit's limit is 2.5 ns. Repair works on the worst tenth of the failing
# endpoints only, and on run 19's global routes it left single-drive cells on
# wires of 90 to 250 fF at 1.5 to 2.3 ns slew, costing 1 to 1.9 ns a stage on
# its worst paths (an SRAM write data input, the chroma row write data).
# Bounding the transition at 1.0 ns here has every such net repaired at each
# stage (6,459 pins over it on run 19's global routes).
set_max_transition 1.0 [current_design]
