# Before global placement

# Put the fence members at their pins and block the bands
# The fences hold their members during global placement but do not keep
# other cells out: in run 11 the bands held 5,735 other cells, and in run 12,
# with the bands' outer rows blocked, still about 1,400. Loop logic among them
# had its fanin across u_cand1, and those nets went round the macro row
# (-4.28 ns on the global routes). Here each member is put at its macro pin
# and held there, and every band is blocked for the placer, so that no other
# cell can enter. Both are undone after global placement.
set hook_dir [file dirname [info script]]
source $hook_dir/sram_read_registers.tcl

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# Free the write-side members where only the reads are held
# With PIN_BAND_HOLD = read, the cells that drive a macro's inputs leave the
# fence and are placed with their fanin, since an SRAM input has several
# nanoseconds to spare, and only the read registers stay in the bands.
if {[info exists ::env(PIN_BAND_HOLD)] && $::env(PIN_BAND_HOLD) eq "read"} {
  set freed 0
  foreach region [$block getRegions] {
    if {![string match band_* [$region getName]]} {
      continue
    }
    set keep [dict create]
    foreach inst [$region getRegionInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach pin [$net getITerms] {
          if {[[[$pin getInst] getMaster] isBlock] && [string match A_DOUT* [[$pin getMTerm] getName]]} {
            dict set keep [$inst getName] 1
          }
        }
      }
    }
    foreach inst [$region getRegionInsts] {
      if {[dict exists $keep [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
            continue
          }
          foreach pin [$net getITerms] {
            dict set keep [[$pin getInst] getName] 1
          }
        }
      }
    }
    foreach inst [$region getRegionInsts] {
      if {![dict exists $keep [$inst getName]]} {
        $region removeInst $inst
        incr freed
      }
    }
  }
  puts "Pin band members: $freed write-side members freed"
}

# Place the other members at their pins, from the third row beyond the halo
# Read registers hold the first two. Members may overlap,
# since they are held only for the placer, and the detailed placer legalizes
# them afterwards. Each member's tie cells go with it.
set placed 0
foreach region [$block getRegions] {
  if {![string match band_* [$region getName]]} {
    continue
  }
  set row 0
  foreach inst [$region getRegionInsts] {
    set macro_pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          lappend macro_pins $pin
        }
      }
    }
    # Tie cells go with their members, and read registers are placed
    if {[llength $macro_pins] == 0 ||
        [lsearch -glob [lmap pin $macro_pins {[$pin getMTerm] getName}] A_DOUT*] >= 0} {
      continue
    }
    set macro [[lindex $macro_pins 0] getInst]
    set pins_south [expr {[$macro getOrient] eq "R0"}]
    set first_y [first_row_y [$macro getBBox] $pins_south]
    lassign [[lindex $macro_pins 0] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + $site_width * round(($x - [$core xMin]) / double($site_width))}]
    set offset [expr {2 + $row}]
    if {$pins_south} {
      set y [expr {$first_y - $offset * $row_height}]
    } else {
      set y [expr {$first_y + $offset * $row_height}]
    }
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[[$pin getInst] getMaster] getName]]} {
          [$pin getInst] setLocation $x $y
        }
      }
    }
    set row [expr {($row + 1) % 6}]
    incr placed
  }
}

# Hold every member and block every band
set held 0
set blocked 0
foreach region [$block getRegions] {
  if {![string match band_* [$region getName]]} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    $inst setPlacementStatus FIRM
    incr held
  }
  foreach box [$region getBoundaries] {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBoolProperty_create $blockage global_placement_only 1
    incr blocked
  }
}
puts "Pin band members: $placed placed at their pins, $held held and $blocked bands blocked for global placement"
