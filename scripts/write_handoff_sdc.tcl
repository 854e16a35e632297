# Hand-off SDC of one mode

set project [file normalize [file join [file dirname [info script]] ..]]
set database_file $::env(HANDOFF_DB)
set spef_file [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set mode_file [file normalize $::env(HANDOFF_MODE_SDC)]
set output_file $::env(HANDOFF_SDC)
set reference_file $::env(HANDOFF_REFERENCE)
set stage [file rootname [file tail $database_file]]

# Load both corners
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $database_file
puts "write_handoff_sdc: [file tail $mode_file] on $database_file"

# Read the variables that the mode SDC takes, such as revision B's budgets
if {[info exists ::env(HANDOFF_SDC_VARIABLES)] && $::env(HANDOFF_SDC_VARIABLES) ne ""} {
  source [file normalize $::env(HANDOFF_SDC_VARIABLES)]
  puts "write_handoff_sdc: variables from [file tail $::env(HANDOFF_SDC_VARIABLES)]"
}

# Wrap every SDC command to record its evaluated arguments
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
  set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock
  set_resistance set_sense set_timing_derate set_wire_load_mode set_wire_load_model
  unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
  unset_disable_timing unset_input_delay unset_output_delay unset_propagated_clock
  unset_timing_derate remove_clock_groups
}
set records {}
set recording 0
set setup_only 0
set setup_commands {
  create_clock create_generated_clock set_case_analysis set_drive set_driving_cell
  set_input_transition set_load set_timing_derate
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {$::setup_only && "COMMAND" ni $::setup_commands} {
      return
    }
    if {$::recording} {
      set frame [info frame -1]
      if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $::mode_file} {
        error "COMMAND is called outside the mode SDC, so it cannot be placed in the hand-off"
      }
      lappend ::records [list [dict get $frame line] COMMAND $args]
      if {"COMMAND" in $::setup_commands} {
        return
      }
    }
    # OpenSTA reads each frame's command as a list to find the SDC line
    set real [linsert $args 0 ::handoff_real_COMMAND]
    return [uplevel 1 $real]
  }]
}

# Write sta objects by name
# Ports are folded back into bus patterns where every bit is in the list, and
# each pattern is read back to prove that it finds exactly those objects.
proc object_words {objects} {
  set type [sta::object_type [lindex $objects 0]]
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "mixed object list ($type and [sta::object_type $object])"
    }
    switch $type {
      Port {lappend names [get_name $object]}
      Pin - Instance - Net {lappend names [get_full_name $object]}
      Clock {lappend names [get_name $object]}
      LibertyCell {lappend names "[get_name [$object liberty_library]]/[get_name $object]"}
      default {error "no SDC form for a $type"}
    }
  }
  set finder [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets
    Clock get_clocks LibertyCell get_lib_cells} $type]
  if {$type eq "Port"} {
    set buses {}
    foreach name $names {
      if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
        dict incr buses $bus
      }
    }
    set folded {}
    foreach name $names {
      if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus] && [dict get $buses $bus] == [llength [get_ports -quiet "$bus\[*\]"]]} {
        if {"$bus\[*\]" ni $folded} {
          lappend folded "$bus\[*\]"
        }
      } else {
        lappend folded $name
      }
    }
    set names $folded
  }
  if {[llength [$finder -quiet $names]] != [llength [lsort -unique $objects]]} {
    error "$finder {$names} does not find the [llength $objects] objects it names"
  }
  return "\[$finder {[join $names]}\]"
}

proc sdc_line {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[llength $argument] > 0 && [sta::is_object [lindex $argument 0]]} {
      lappend words [object_words $argument]
    } elseif {[string is double -strict $argument] && [regexp {[.eE]} $argument]} {
      lappend words [format %.6g $argument]
    } else {
      lappend words [list $argument]
    }
  }
  # Break long lines before object lists that are no option's value
  set lines {}
  set line ""
  set previous ""
  foreach word $words {
    set option [string match {-[a-z]*} $previous]
    set previous $word
    if {$line ne "" && !$option && [string index $word 0] eq "\[" && [string length "$line $word"] > 100} {
      lappend lines "$line \\"
      set line "  $word"
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Set clocks, case analysis, drivers and loads before the parasitics
# A load set after the parasitics is timed wrongly until they are read again,
# and the port budgets measure the tree while the SDC is read, so these
# commands are applied on their own first and only recorded when the whole
# file is read. A placement estimate leaves the nets of an ideal clock
# without wires, so the clocks are propagated before it: estimated with
# ideal clocks, the mean clk arrival on the tree database read 1.352 ns at
# the slow corner against 2.556 ns.
set setup_only 1
source $mode_file
set setup_only 0
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "write_handoff_sdc: parasitics from $spef_file"
} else {
  source $platform/setRC.tcl
  source $project/flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "write_handoff_sdc: no SPEF at $stage, parasitics estimated from the placement"
}

# Evaluate the mode with the tree built
# The mode SDC sources the sign-off helper, which measures the mean register
# arrival and names the register nearest it at both corners, and leaves the
# SRAM clock pins' planned latency out once the tree is built.
set ::clock_tree_built 1
set recording 1
source $mode_file
set recording 0
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# Mean register arrival of each clock
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach corner {slow fast} {
    lappend times "$corner [format %.3f [mean_clock_arrival $name $corner]] ns"
  }
  lappend arrivals "$name [join $times {, }]"
}

# Comments of the mode SDC that belong to each command
# A command takes the comment lines right above it and those that open its
# paragraph, so each exception keeps its written reason.
set handle [open $mode_file r]
set source_lines [split [read $handle] "\n"]
close $handle
proc comment_line {text} {
  return [regexp {^\s*#} $text]
}
proc blank_line {text} {
  return [expr {[string trim $text] eq ""}]
}
proc paragraph_start {line} {
  while {$line > 1 && ![blank_line [lindex $::source_lines [expr {$line - 2}]]]} {
    incr line -1
  }
  return $line
}
proc comments_for {line} {
  set found {}
  set above [expr {$line - 1}]
  while {$above >= 1 && [comment_line [lindex $::source_lines [expr {$above - 1}]]]} {
    set found [linsert $found 0 $above]
    incr above -1
  }
  # A command inside a block takes only the comments right above it
  if {[regexp {^\s} [lindex $::source_lines [expr {$line - 1}]]]} {
    return $found
  }
  set start [paragraph_start $line]
  for {set number $start} {$number < $line && [comment_line [lindex $::source_lines [expr {$number - 1}]]]} {incr number} {
    if {$number ni $found} {
      lappend found $number
    }
  }
  return [lsort -integer $found]
}

# Write the resolved commands
set written {}
set last_paragraph 0
set last_clock -1
set index 0
foreach record $records {
  if {[lindex $record 1] in {create_clock create_generated_clock}} {
    set last_clock $index
  }
  incr index
}
set body {}
set index 0
foreach record $records {
  lassign $record line command arguments
  set paragraph [paragraph_start $line]
  if {$paragraph != $last_paragraph} {
    lappend body ""
    set last_paragraph $paragraph
  }
  foreach number [comments_for $line] {
    if {$number ni $written} {
      lappend body [string trim [lindex $source_lines [expr {$number - 1}]]]
      lappend written $number
    }
  }
  lappend body [sdc_line $command $arguments]
  if {$index == $last_clock} {
    lappend body "" "# Clocks through the built tree" \
      "set_propagated_clock \[get_clocks {[lmap clock [all_clocks] {get_name $clock}]}\]"
    set last_paragraph -1
  }
  incr index
}
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle "[string trimright [lindex $source_lines 0]], hand-off"
puts $handle ""
puts $handle "# Written by scripts/write_handoff_sdc.tcl from constraints/[file tail $mode_file] on the"
puts $handle "# $stage database with the clock tree built. Do not edit."
puts $handle "# Port budgets count from the register clock pin nearest the mean register"
puts $handle "# arrival at both corners (-reference_pin). Mean arrivals:"
foreach line $arrivals {
  puts $handle "#   $line"
}
puts $handle [join $body "\n"]
close $handle
puts "write_handoff_sdc: [llength $records] commands to $output_file"
foreach line $arrivals {
  puts "write_handoff_sdc: mean arrival $line"
}

# Write the session's constraints for the read-back
write_sdc -no_timestamp $reference_file
