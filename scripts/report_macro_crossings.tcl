# Nets round macro rows

# An SRAM blocks Metal1 to Metal4 and Metal5 runs along it, so a net with
# pins on both sides of a macro row is routed round the row's nearer end.
# This counts such nets on a placed database and their length beyond the
# bounding box, by macro, with the longest ones.
if {![info exists ::env(CHECK_DB)]} {
  puts "report_macro_crossings: set CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  puts "report_macro_crossings: no macro in $::env(CHECK_DB)"
  exit 1
}

# Measure each net of up to 60 pins against each macro
set count 0
set extra 0
set per_macro [dict create]
set longest {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  set on_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y]
    }
  }
  if {[llength $pins] < 2 || [llength $pins] > 60} {
    continue
  }
  set worst 0
  set worst_macro ""
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set below 0
    set above 0
    set xs {}
    foreach pin $pins {
      lassign $pin x y
      if {$x <= $x0 || $x >= $x1} {
        continue
      }
      if {$y < $y0} {
        set below 1
        lappend xs $x
      } elseif {$y > $y1} {
        set above 1
        lappend xs $x
      }
    }
    if {!$below || !$above} {
      continue
    }
    set lo [tcl::mathfunc::min {*}$xs]
    set hi [tcl::mathfunc::max {*}$xs]
    set round [expr {min($lo + $hi - 2 * $x0, 2 * $x1 - $lo - $hi) - ($hi - $lo)}]
    if {$round > $worst} {
      set worst $round
      set worst_macro $name
    }
  }
  if {$worst > 100000} {
    incr count
    set extra [expr {$extra + $worst}]
    set key "$worst_macro [expr {$on_macro ? {with a macro pin} : {between cells}}]"
    dict incr per_macro $key
    lappend longest [list [expr {$worst / 1000}] [$net getName] $worst_macro]
  }
}

# Report
puts [format "Macro crossings: %d nets go more than 100 um round a macro row, %.0f um in all" $count [expr {$extra / 1000.0}]]
foreach key [lsort [dict keys $per_macro]] {
  puts [format "  %-40s %5d" $key [dict get $per_macro $key]]
}
puts "Longest (um beyond the box, net, macro):"
foreach entry [lrange [lsort -index 0 -integer -decreasing $longest] 0 9] {
  puts "  $entry"
}
