# Channel fences for the SRAM interfaces

# The bands along the pin edges of facing macros are fenced for the cells that
# talk to those macros. In run 8 the placer filled them with unrelated logic
# (the loop's output transpose, the intra clock gate's enable), whose nets to
# cells south of the macro row could only leave by the channel's east or west
# end: single nets of 400 fF and more, and 1,508 failing endpoints at sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set band [expr {$halo + round($::env(CHANNEL_PIN_BAND) * $dbu)}]
set core [$block getCoreArea]

# Channels between facing macros, upper macro first
set channels {
  u_uprow_luma u_uprow_chroma west
  u_upnb       u_src1         west
  u_cand0      u_cand1        east
  u_lvl1       u_lvl0         east
}

# Note which channel each macro faces
set channel_of [dict create]
foreach {upper lower edge} $channels {
  dict set channel_of $upper.u_macro $upper
  dict set channel_of $lower.u_macro $upper
}

# Collect the cells on each macro's signal pins
# A net of more than 32 pins is a broadcast, such as a reset, and does not
# pull its cells into a band. The clock pin is left to the tree.
set members [dict create]
set shared [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set channel [expr {[dict exists $channel_of $macro] ? [dict get $channel_of $macro] : "none"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 32} {
      continue
    }
    foreach pin $pins {
      set cell [$pin getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set name [$cell getName]
      if {[dict exists $members $name] && [lindex [dict get $members $name] 0] ne $channel} {
        dict set shared $name 1
      }
      dict set members $name [list $channel $cell]
    }
  }
}

# Fence each channel's two pin bands
foreach {upper lower edge} $channels {
  set upper_box [[$block findInst $upper.u_macro] getBBox]
  set lower_box [[$block findInst $lower.u_macro] getBBox]
  if {$edge eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {max([$upper_box xMax], [$lower_box xMax]) + $halo}]
  } else {
    set x0 [expr {min([$upper_box xMin], [$lower_box xMin]) - $halo}]
    set x1 [$core xMax]
  }
  set region [odb::dbRegion_create $block channel_$upper]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [$lower_box yMax] $x1 [expr {[$lower_box yMax] + $band}]
  odb::dbBox_create $region $x0 [expr {[$upper_box yMin] - $band}] $x1 [$upper_box yMin]

  set count 0
  dict for {name entry} $members {
    if {[lindex $entry 0] eq $upper && ![dict exists $shared $name]} {
      $region addInst [lindex $entry 1]
      incr count
    }
  }
  puts [format "Channel fence %s/%s: %d cells in two bands of %.1f um" $upper $lower $count [expr {$band / double($dbu)}]]
}
puts "Channel fences: [dict size $shared] cells on macros of different channels left free"
