# Pin band fences for the SRAM interfaces

# The bands along the pin edges of facing macros are fenced for the cells that
# talk to those macros. In run 8 the placer filled them with unrelated logic
# (the loop's output transpose, the intra clock gate's enable), whose nets to
# cells south of the macro row could only leave by the channel's east or west
# end: single nets of 400 fF and more, and 1,508 failing endpoints at sign-off.
# u_src0's pins face the open core, and its band is fenced the same way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set band [expr {$halo + round($::env(CHANNEL_PIN_BAND) * $dbu)}]
set core [$block getCoreArea]

# Fences and their macros: channels between facing macros, upper macro first
set fences {
  u_uprow_luma {u_uprow_luma u_uprow_chroma} west
  u_upnb       {u_upnb u_src1}               west
  u_cand0      {u_cand0 u_cand1}             east
  u_lvl1       {u_lvl1 u_lvl0}               east
  u_src0       {u_src0}                      south
}
set fence_of [dict create]
foreach {fence macros edge} $fences {
  foreach macro $macros {
    dict set fence_of $macro.u_macro $fence
  }
}

# Collect the cells on each macro's signal pins
# A net of more than 32 pins is a broadcast, such as a reset, and does not
# pull its cells into a band. The clock pin is left to the tree. A cell on
# macros of two fences stays free.
set members [dict create]
set shared [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set fence [dict get $fence_of [$inst getName]]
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
      if {[dict exists $members $name] && [lindex [dict get $members $name] 0] ne $fence} {
        dict set shared $name 1
      }
      dict set members $name [list $fence $cell]
    }
  }
}

# Keep each member's tie cells with it
# Every flop has a reset pin, and one without a reset has a tie cell of its
# own. Left out, the tie would be kept out of the band and its wire would
# cross the macro row (run 9: a tie 490 um from its read register).
set ties 0
dict for {name entry} [dict filter $members script {name entry} {expr {![dict exists $shared $name]}}] {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 2} {
      continue
    }
    foreach pin $pins {
      set cell [$pin getInst]
      if {[regexp {^sg13g2_tie(hi|lo)$} [[$cell getMaster] getName]] && ![dict exists $members [$cell getName]]} {
        dict set members [$cell getName] [list [lindex $entry 0] $cell]
        incr ties
      }
    }
  }
}
puts "Pin band fences: $ties tie cells join their registers"

# Draw each fence's bands and add its cells
foreach {fence macros edge} $fences {
  set region [odb::dbRegion_create $block band_$fence]
  $region setRegionType EXCLUSIVE
  set boxes [lmap macro $macros {[$block findInst $macro.u_macro] getBBox}]
  switch $edge {
    west {
      set x1 [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) + $halo}]
      odb::dbBox_create $region [$core xMin] [[lindex $boxes 1] yMax] $x1 [expr {[[lindex $boxes 1] yMax] + $band}]
      odb::dbBox_create $region [$core xMin] [expr {[[lindex $boxes 0] yMin] - $band}] $x1 [[lindex $boxes 0] yMin]
    }
    east {
      set x0 [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) - $halo}]
      odb::dbBox_create $region $x0 [[lindex $boxes 1] yMax] [$core xMax] [expr {[[lindex $boxes 1] yMax] + $band}]
      odb::dbBox_create $region $x0 [expr {[[lindex $boxes 0] yMin] - $band}] [$core xMax] [[lindex $boxes 0] yMin]
    }
    south {
      set box [lindex $boxes 0]
      odb::dbBox_create $region [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $halo}] [$box yMin]
    }
  }

  set count 0
  dict for {name entry} $members {
    if {[lindex $entry 0] eq $fence && ![dict exists $shared $name]} {
      $region addInst [lindex $entry 1]
      incr count
    }
  }
  puts [format "Pin band fence %s: %d cells, bands of %.1f um" [join $macros /] $count [expr {$band / double($dbu)}]]
}
puts "Pin band fences: [dict size $shared] cells on macros of two fences left free"
