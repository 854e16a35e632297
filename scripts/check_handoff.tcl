# Hand-off views, read as the chip reads them

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir [file normalize $::env(CHECK_WORK)]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set spef_optional [expr {[info exists ::env(HANDOFF_SPEF_OPTIONAL)] && $::env(HANDOFF_SPEF_OPTIONAL)}]
set failures 0

proc note {message} {
  puts "check_handoff: $message"
}

proc fail {message} {
  incr ::failures
  note "FAIL $message"
}

proc finish {} {
  global failures mode
  set label [expr {$mode eq "" ? "" : "$mode: "}]
  if {$failures} {
    note "${label}FAIL ($failures misses)"
    exit 1
  }
  note "${label}PASS"
  exit 0
}

# Split a file into commands with their first line numbers
proc commands_of {file} {
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set command ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line "\n"
    if {[string index $line end] ne "\\" && [info complete $command]} {
      if {[string trim $command] ne ""} {
        lappend found [list $first $number $command]
      }
      set command ""
    }
  }
  if {$command ne ""} {
    lappend found [list $first $number $command]
  }
  return [list $lines $found]
}

# Timing arcs of a Liberty model, with the largest value of each
proc library_arcs {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set pins {}
  set stack {}
  set arcs {}
  set arc {}
  foreach line [split $text "\n"] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
      incr opens -1
      if {$group in {pin bus bundle}} {
        lappend pins $name
      }
      if {$group eq "timing"} {
        set arc [dict create to [lindex $pins end] related "" type combinational values {}]
      }
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]*)"?\s*;} $line -> related]} {
      dict set arc related [string trim $related]
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([^";]*)"?\s*;} $line -> type]} {
      dict set arc type [string trim $type]
    } elseif {[regexp {^\s*values\s*\((.*)\)} $line -> numbers] && [dict size $arc]} {
      dict lappend arc values {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers]
    }
    for {set count 0} {$count < $opens} {incr count} {
      lappend stack [list group ""]
    }
    for {set count 0} {$count < $closes && [llength $stack]} {incr count} {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        set values [dict get $arc values]
        dict set arc value [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
        lappend arcs $arc
        set arc {}
      }
      if {$group in {pin bus bundle}} {
        set pins [lrange $pins 0 end-1]
      }
    }
  }
  if {[llength $stack]} {
    error "[file tail $file]: unbalanced groups, [llength $stack] left open"
  }
  return $arcs
}

# Largest value of one arc, empty where the model has none
proc arc_value {arcs to related type} {
  foreach arc $arcs {
    if {[dict get $arc to] eq $to && [dict get $arc related] eq $related && [dict get $arc type] eq $type} {
      return [dict get $arc value]
    }
  }
  return ""
}

# Exceptions that need a written reason beside them
set exception_commands {
  set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups create_generated_clock set_logic_zero set_logic_one
}

if {$mode eq ""} {
  # Files of the hand-off
  note "hand-off $handoff_dir"
  set required {mdu.v mdu_func.sdc mdu_shift.sdc mdu_slow.lib mdu_fast.lib mdu.lef}
  if {!$spef_optional} {
    lappend required mdu.spef
  } elseif {![file exists $handoff_dir/mdu.spef]} {
    note "no SPEF at this stage, so the modes are timed without wire parasitics"
  }
  foreach file $required {
    if {![file readable $handoff_dir/$file]} {
      fail "cannot read $handoff_dir/$file"
    }
  }
  foreach file [glob -nocomplain -directory $handoff_dir *.sdc] {
    if {[file tail $file] ni {mdu_func.sdc mdu_shift.sdc}} {
      fail "[file tail $file] is no mode of the block"
    }
  }
  if {$failures} {
    finish
  }
  file mkdir $work_dir

  # Read each mode in a fresh session
  foreach mode_name {func shift} {
    set log_file $work_dir/check_handoff_$mode_name.log
    set status [catch {
      exec env CHECK_MODE=$mode_name sta -no_init -no_splash -exit [info script] > $log_file 2>@1
    } message]
    set handle [open $log_file r]
    set log [read $handle]
    close $handle
    set misses 0
    foreach line [split $log "\n"] {
      if {[string match "check_handoff: *" $line]} {
        puts $line
      }
      if {[regexp {^check_handoff: FAIL } $line]} {
        incr misses
      }
    }
    if {![regexp -line "^check_handoff: $mode_name: (PASS|FAIL)" $log]} {
      fail "$mode_name session ended without a result, see $log_file: $message"
    } elseif {$status && !$misses} {
      fail "$mode_name session failed without a miss, see $log_file"
    }
    incr failures $misses
  }

  # Timing arcs of the functional models
  # The models describe the functional mode, so neither test pin has an arc.
  # Each reset reaches only its own synchronizer there, so a reset pin's
  # setup (recovery) and hold (removal) arcs are against that synchronizer's
  # clock alone. An arc against the other clock comes from the test-mode
  # bypass, which runs at 25 MHz only. Against its own clock the bypass arc
  # has the same name as the synchronizer's, so its value is compared with
  # fresh models of both states on the hand-off netlist and the kit's
  # Liberty (run on the tree database: rst_n 2.135 ns as written from the
  # flow's SDC, -1.643 ns from the functional one, against 1.030 ns with
  # the bypass and -0.845 ns without, at the slow corner).
  set reset_clocks {rst_n clk reg_rst_n reg_clk}
  foreach corner {slow fast} {
    set library $handoff_dir/mdu_$corner.lib
    if {[catch {library_arcs $library} arcs]} {
      fail "mdu_$corner.lib: $arcs"
      continue
    }
    if {![llength $arcs]} {
      fail "mdu_$corner.lib: no timing arcs"
      continue
    }

    # Characterise this corner afresh, in functional mode and with the bypass
    set log_file $work_dir/characterise_$corner.log
    catch {
      exec env CHECK_MODE=characterise CHECK_CORNER=$corner sta -no_init -no_splash -exit [info script] \
        > $log_file 2>@1
    }
    set fresh {}
    foreach state {functional bypass} {
      if {[catch {library_arcs $work_dir/${state}_$corner.lib} found] || ![llength $found]} {
        fail "mdu_$corner.lib: no $state model to compare with, see $log_file"
      } else {
        dict set fresh $state $found
      }
    }
    set test_arcs 0
    set reset_arcs 0
    foreach arc $arcs {
      dict with arc {
        foreach pin {scan_en test_mode} {
          if {$to eq $pin} {
            fail "mdu_$corner.lib: $type arc on the test pin $pin against $related"
            incr test_arcs
          } elseif {[lsearch -exact [split $related] $pin] >= 0} {
            fail "mdu_$corner.lib: $type arc from the test pin $pin to $to"
            incr test_arcs
          }
        }
        if {[dict exists $reset_clocks $to]} {
          incr reset_arcs
          if {$related ne [dict get $reset_clocks $to]} {
            fail "mdu_$corner.lib: $type arc on $to against $related, which only the test-mode bypass gives"
          } elseif {[dict size $fresh] == 2} {
            # Tell the bypass by the value, against fresh models of both states
            set functional [arc_value [dict get $fresh functional] $to $related $type]
            set bypass [arc_value [dict get $fresh bypass] $to $related $type]
            if {$functional eq "" || $value eq ""} {
              fail "mdu_$corner.lib: $type arc on $to against $related ($value ns), which the functional mode does not give"
            } elseif {$bypass ne "" && abs($value - $bypass) < abs($value - $functional)} {
              fail [format "mdu_$corner.lib: $type arc on $to against $related is %.3f ns, as through the test-mode bypass (%.3f ns) and not as in functional mode (%.3f ns)" $value $bypass $functional]
            } else {
              note [format "mdu_$corner.lib: $type arc on $to against $related %.3f ns, functional %.3f ns, bypass %s" $value $functional [expr {$bypass eq "" ? "none" : [format "%.3f ns" $bypass]}]]
            }
          }
        }
      }
    }
    note "mdu_$corner.lib: [llength $arcs] arcs, $test_arcs on test pins, $reset_arcs on resets"
  }
  finish
}

# One mode in this session
# A characterisation reads the functional SDC at the corner it names.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set sdc_file $handoff_dir/mdu_[expr {$mode eq "characterise" ? "func" : $mode}].sdc
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] \
  cell_view sram_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_view.lib
}
read_verilog $handoff_dir/mdu.v
link_design mdu
note "$mode: [file tail $sdc_file] on [file tail $handoff_dir]/mdu.v"

# Find what needs more than the file itself
# Brace-quoted words are set aside first, so that names with brackets or a
# dollar sign in them do not count, and what is left must be SDC commands on
# SDC object queries, with no Tcl variable.
set sdc_command_names {
  create_clock create_generated_clock current_design group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}
set query_names {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
  get_lib_cells get_lib_pins get_nets get_pins get_ports
}
lassign [commands_of $sdc_file] sdc_lines sdc_commands
foreach entry $sdc_commands {
  lassign $entry first last text
  set code [string trim [regsub -all -line {(^|;)\s*#.*$} $text {\1}]]
  if {$code eq ""} {
    continue
  }
  set bare $code
  while {[regsub -all {\{[^{}]*\}} $bare "_" bare]} {}
  set name [lindex [split $bare] 0]
  set quoted [string trim [lindex [split $text "\n"] 0]]
  if {$name eq "source"} {
    fail "$mode: line $first sources a file: $quoted"
  } elseif {$name ni $sdc_command_names} {
    fail "$mode: line $first: $name is no SDC command: $quoted"
  }
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$query ni $query_names} {
      fail "$mode: line $first: \[$query\] is no SDC object query: $quoted"
    }
  }
  if {[string first "\$" $bare] >= 0} {
    fail "$mode: line $first reads a Tcl variable: $quoted"
  }
}

# Read it command by command, as read_sdc does, with source refused
rename ::source ::handoff_real_source
proc ::source {args} {
  error "source $args is refused"
}
foreach entry $sdc_commands {
  lassign $entry first last text
  if {[regexp {^\s*#} $text] && ![regexp {\n\s*[^#\s]} $text]} {
    continue
  }
  sta::redirect_string_begin
  set status [catch {uplevel #0 $text} message]
  set report [sta::redirect_string_end]
  if {$status} {
    fail "$mode: line $first: $message"
  }
  foreach line [split $report "\n"] {
    if {[regexp {Warning|Error} $line]} {
      fail "$mode: line $first: [string trim $line]"
    }
  }
}
rename ::source ""
rename ::handoff_real_source ::source

# Annotate the wires where the stage has them
if {[file exists $handoff_dir/mdu.spef]} {
  read_spef $handoff_dir/mdu.spef
  note "$mode: parasitics from mdu.spef"
}

# Write fresh models of the functional mode and of the bypass
# The tree is built in the hand-off, so its clocks are propagated here
# whatever the SDC says. The models count from the clock pins, as the
# hand-off's do.
if {$mode eq "characterise"} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  write_timing_model -library_name functional $work_dir/functional_$corner.lib
  set_case_analysis 1 [get_ports test_mode]
  write_timing_model -library_name bypass $work_dir/bypass_$corner.lib
  puts "characterise: $corner: functional and bypass models in $work_dir"
  exit 0
}

# Give each exception a written reason
foreach entry $sdc_commands {
  lassign $entry first last text
  set command [lindex [split [string trim $text]] 0]
  if {$command ni $exception_commands} {
    continue
  }
  set above [lindex $sdc_lines [expr {$first - 2}]]
  set below [lindex $sdc_lines $last]
  if {!([regexp {^\s*#} $above] || [regexp {^\s*#} $below] || [regexp {;\s*#} $text])} {
    fail "$mode: line $first: $command has no comment beside it"
  }
}

# Time the built tree with propagated clocks
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "$mode: no clock"
}
foreach clock $clocks {
  if {![$clock is_propagated]} {
    fail "$mode: clock [get_name $clock] is not propagated"
  }
}

# No ideal latency on any pin
# A latency on a pin overrides the propagated arrival there, so an SRAM clock
# pin with one is timed apart from the tree that clocks it.
set written_file $work_dir/check_handoff_$mode.written.sdc
write_sdc -no_timestamp $written_file
set handle [open $written_file r]
set written [split [read $handle] "\n"]
close $handle
set latencies 0
foreach line $written {
  if {[regexp {^set_clock_latency} $line] && ![regexp {\s-source\M} $line]} {
    incr latencies
    set place [expr {[regexp {_macro/A_CLK} $line] ? "an SRAM clock pin" : "a pin"}]
    fail "$mode: ideal latency on $place: $line"
  }
}
note "$mode: [llength $clocks] clocks, $latencies ideal latencies"

# Hold the test pins in the mode's state
set state [dict get {func 0 shift 1} $mode]
foreach name {scan_en test_mode} {
  set pin [sta::get_port_pin [get_ports $name]]
  set value [sta::pin_case_logic_value $pin]
  if {$value ne $state} {
    fail "$mode: $name has case analysis '$value', not $state"
  } else {
    note "$mode: $name at $value"
  }
}

# Keep each reset to its synchronizer in functional mode
# With the synchronizer registers taken out of the graph, no path is left from
# a reset pin unless it passes the test-mode bypass.
if {$mode eq "func"} {
  set synchronizers [get_cells -quiet {u_core_reset.* u_port_reset.*}]
  if {[llength $synchronizers] < 4} {
    fail "$mode: [llength $synchronizers] reset synchronizer registers found, not 4"
  } else {
    set registers {}
    foreach cell [all_registers -cells] {
      dict set registers [get_full_name $cell] 1
    }
    foreach cell $synchronizers {
      dict unset registers [get_full_name $cell]
    }
    set_disable_timing $synchronizers
    foreach name {rst_n reg_rst_n} {
      set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 20 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set past 0
      foreach path $paths {
        set pin [$path pin]
        if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
          fail "$mode: $name reaches [get_full_name $pin] without its synchronizer"
          incr past
        }
      }
      if {!$past} {
        note "$mode: $name reaches no register past its synchronizer"
      }
    }
  }
}
finish
