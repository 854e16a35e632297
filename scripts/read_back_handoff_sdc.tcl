# Hand-off SDC read back against its mode

set database_file $::env(HANDOFF_DB)
set handoff_file $::env(HANDOFF_SDC)
set reference_file $::env(HANDOFF_REFERENCE)
set written_file [file rootname $reference_file].read_back.sdc

# Load the slow corner and the database
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $database_file

# Read the hand-off SDC with source refused
rename ::source ::handoff_real_source
proc ::source {args} {
  error "the hand-off SDC sources $args"
}
read_sdc $handoff_file
rename ::source ""
rename ::handoff_real_source ::source
write_sdc -no_timestamp $written_file

# Compare the commands, in any order
# write_sdc sorts most objects by name, but the order of some commands
# follows the session, so both files are compared as sorted sets of lines.
proc commands {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set text [string map [list "\\\n" " "] $text]
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend found $line
  }
  return [lsort $found]
}
set expected [commands $reference_file]
set read [commands $written_file]
set missing {}
foreach line $expected {
  if {$line ni $read} {
    lappend missing $line
  }
}
set extra {}
foreach line $read {
  if {$line ni $expected} {
    lappend extra $line
  }
}
foreach line $missing {
  puts "read_back_handoff_sdc: FAIL missing from [file tail $handoff_file]: $line"
}
foreach line $extra {
  puts "read_back_handoff_sdc: FAIL only in [file tail $handoff_file]: $line"
}
if {[llength $missing] || [llength $extra]} {
  puts "read_back_handoff_sdc: FAIL ([llength $missing] missing, [llength $extra] extra of [llength $expected] commands)"
  exit 1
}
puts "read_back_handoff_sdc: [file tail $handoff_file] gives the mode's [llength $expected] commands"
