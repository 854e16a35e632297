# Constraint, macro and supply check

set database_file $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc finish {} {
  global failures sdc_file
  if {$failures} {
    puts "check_flow: [file tail $sdc_file]: $failures failures"
    exit 1
  }
  puts "check_flow: [file tail $sdc_file]: pass"
  exit 0
}

foreach file [list $database_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
}

# Load both corners and the database
set sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set cells [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {64x64 256x32 256x64} {
  read_liberty -corner slow $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $database_file
puts "check_flow: [file tail $database_file] with [file tail $sdc_file]"

# Read the constraints and catch every name that matches nothing
set ::env(MDU_CONSTRAINTS) [file dirname $sdc_file]
utl::redirectStringBegin
set status [catch {read_sdc $sdc_file} message]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$status} {
  fail "read_sdc stopped: $message"
  finish
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# Check the constraints for untimed paths
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts -nonewline $report
foreach line [split $report "\n"] {
  if {[regexp {^Warning|unconstrained|not clocked|no clock|loop} $line]} {
    fail "check_setup: $line"
  }
}

if {!$layout} {
  finish
}

# Check macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$macro getOrient] ni {R0 MX}} {
    fail "macro $name is [$macro getOrient]"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# Check every supply pin reaches its net, and each net its grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

finish
