# Setup repair on the placed database, as a judgement of placed timing

set database_file $::env(REPORT_DB)
set output_file $::env(REPAIRED_DB)
set report_file $::env(REPORT_FILE)
foreach file [list $database_file $::env(REPORT_SDC)] {
  if {![file readable $file]} {
    puts "repair_place_timing: cannot read $file"
    exit 1
  }
}

# Load the slow corner alone
set sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $database_file
set ::env(MDU_CONSTRAINTS) [file dirname $::env(REPORT_SDC)]
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report before repair
puts "repair_place_timing: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair setup as the flow does after the tree, then legalize
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
repair_timing -setup -setup_margin 0.0 -max_passes 5 -verbose
detailed_placement
estimate_parasitics -placement

# Report after repair
file mkdir [file dirname $report_file]
puts "repair_place_timing: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
write_db $output_file
puts "repair_place_timing: $report_file"
