# Hand-off timing model of one corner

set project [file normalize [file join [file dirname [info script]] ..]]
set database_file $::env(HANDOFF_DB)
set spef_file [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set sdc_file $::env(HANDOFF_SDC)
set model_corner $::env(HANDOFF_CORNER)
set output_dir $::env(HANDOFF_DIR)

# Load this corner alone
# With both corners loaded, the fast model takes the slow corner's delays.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $model_corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $model_corner]
define_corners $model_corner
read_liberty -corner $model_corner $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty -corner $model_corner $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_view.lib
}
read_db $database_file
puts "write_handoff_model: $model_corner corner of $database_file with [file tail $sdc_file]"

# Read the functional hand-off SDC, then the parasitics
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform/setRC.tcl
  # Take this corner's rows of the flow's layer table, which names both
  # corners (it sets the global corner, so this script names its own apart)
  rename ::set_layer_rc ::handoff_real_set_layer_rc
  proc ::set_layer_rc {args} {
    set index [lsearch -exact $args -corner]
    if {$index < 0 || [lindex $args [expr {$index + 1}]] eq $::model_corner} {
      ::handoff_real_set_layer_rc {*}$args
    }
  }
  source $project/flow/layer_rc.tcl
  rename ::set_layer_rc ""
  rename ::handoff_real_set_layer_rc ::set_layer_rc
  estimate_parasitics -placement
  puts "write_handoff_model: no SPEF, parasitics estimated from the placement"
}

# Count from the block's clock pins
# write_timing_model adds any source latency to the model's arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mdu_$model_corner $output_dir/mdu_$model_corner.lib
puts "write_handoff_model: $output_dir/mdu_$model_corner.lib"

# Write the abstract and the netlist once
if {$model_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/mdu.lef
  puts "write_handoff_model: $output_dir/mdu.lef"
  if {![file exists $output_dir/mdu.v]} {
    write_verilog $output_dir/mdu.v
    puts "write_handoff_model: $output_dir/mdu.v from the database"
  }
}
