# Failing setup endpoints by register

set database_file $::env(REPORT_DB)
set report_file $::env(REPORT_FILE)
foreach file [list $database_file $::env(REPORT_SDC)] {
  if {![file readable $file]} {
    puts "report_failing_registers: cannot read $file"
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

# Time a synthesized netlist without wires, a placed one with placement parasitics
set placed_cells 0
foreach inst [lrange [[ord::get_db_block] getInsts] 0 99] {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
if {$placed_cells > 0} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "report_failing_registers: placement parasitics"
} else {
  puts "report_failing_registers: no placement, so no wire parasitics"
}

# Rebuffer a synthesized netlist as the floorplan and placement stages do
# ABC's buffer trees, which the floorplan removes, otherwise set every slew.
if {$placed_cells == 0 && [info exists ::env(REPORT_REBUFFER)] && $::env(REPORT_REBUFFER)} {
  puts "report_failing_registers: removing buffers and repairing the design"
  remove_buffers
  repair_design
}

# Collect every failing endpoint with its worst path
puts "report_failing_registers: searching failing endpoints"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0]

# Group them by register or port, without the bit and the cell suffix
array set count {}
array set worst {}
array set total {}
array set start {}
foreach path $paths {
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  set name [regsub {/[A-Z0-9_]+$} $pin {}]
  if {[string match */RESET_B $pin]} {
    append name " (recovery)"
  }
  set name [regsub {\$_[A-Z0-9_]+_} $name {}]
  set name [regsub -all {\[[0-9]+\]} $name {}]
  set name [regsub -all {\\} $name {}]
  if {![info exists count($name)]} {
    set count($name) 0
    set total($name) 0.0
    set worst($name) $slack
    set start($name) [get_full_name [get_property $path startpoint]]
  }
  incr count($name)
  set total($name) [expr {$total($name) + $slack}]
  if {$slack < $worst($name)} {
    set worst($name) $slack
    set start($name) [get_full_name [get_property $path startpoint]]
  }
}

# Sum the loop's endpoints apart from the rest
set loop_count 0
set loop_tns 0.0
set loop_wns 0.0
foreach name [array names count] {
  if {[string match u_loop.* $name]} {
    incr loop_count $count($name)
    set loop_tns [expr {$loop_tns + $total($name)}]
    set loop_wns [expr {min($loop_wns, $worst($name))}]
  }
}

# Write the groups, worst first
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [format "endpoints failing %d" [llength $paths]]
puts $out [format "worst slack %.3f" [worst_slack -max]]
puts $out [format "total negative slack %.3f" [total_negative_slack -max]]
puts $out [format "loop endpoints failing %d, worst %.3f, total %.3f" $loop_count $loop_wns $loop_tns]
puts $out ""
puts $out [format "%-60s %6s %9s %10s  %s" register failing worst total "worst from"]
set order {}
foreach name [array names count] {
  lappend order [list $worst($name) $name]
}
foreach entry [lsort -real -index 0 $order] {
  set name [lindex $entry 1]
  puts $out [format "%-60s %6d %9.3f %10.3f  %s" $name $count($name) $worst($name) \
    $total($name) $start($name)]
}

# Worst path into each watched register, failing or not
if {[info exists ::env(REPORT_WATCH)]} {
  puts $out ""
  puts $out [format "%-60s %9s  %s" watched worst "worst from"]
  foreach pattern $::env(REPORT_WATCH) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts $out [format "%-60s %9s" $pattern "no pin"]
      continue
    }
    set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $path] == 0} {
      puts $out [format "%-60s %9s" $pattern "no path"]
      continue
    }
    puts $out [format "%-60s %9.3f  %s" $pattern [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $out
puts [format "report_failing_registers: %d failing endpoints, loop %d, worst %.3f, loop worst %.3f" \
  [llength $paths] $loop_count [worst_slack -max] $loop_wns]
puts "report_failing_registers: $report_file"
