# SRAM read registers at their pins

# Each SRAM output drives one register, and the read has no time for wire:
# 5.41 ns of derated clock-to-output against a 64 fF pin limit. The global
# placer left these registers 100 to 400 um from their pins in run 8, pulled
# towards the logic that they feed, and every read missed setup at sign-off.
# Each register is put beside its pin, in the first two rows beyond the halo
# taken in turn, with their own tie cells, and the detailed placer legalizes
# them with the rest.
set block [ord::get_db_block]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set core [$block getCoreArea]

# Find the first row beyond a macro's pin edge
# Rows stop at the halo, so the nearest row under the macro's span marks it.
proc first_row_y {box pins_south} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_south && [$row_box yMax] <= [$box yMin]} {
      if {$best eq "" || [$row_box yMin] > $best} {
        set best [$row_box yMin]
      }
    } elseif {!$pins_south && [$row_box yMin] >= [$box yMax]} {
      if {$best eq "" || [$row_box yMin] < $best} {
        set best [$row_box yMin]
      }
    }
  }
  if {$best eq ""} {
    error "no row beside the pin edge of the macro at $box"
  }
  return $best
}

set moved 0
set unread 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  set first_y [first_row_y $box $pins_south]
  set row 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      incr unread
      continue
    }
    # Follow buffers that timing-driven placement put in front of the register
    set chain {}
    set load_net $net
    set driver $iterm
    while {1} {
      set loads [lsearch -all -inline -not -exact [$load_net getITerms] $driver]
      if {[llength $loads] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] does not lead to exactly one register"
      }
      set cell [[lindex $loads 0] getInst]
      lappend chain $cell
      if {[$cell findITerm CLK] ne "NULL"} {
        break
      }
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] reaches [[$cell getMaster] getName] before a register"
      }
      set driver [$cell findITerm X]
      set load_net [$driver getNet]
    }
    set register [lindex $chain end]
    set width [[$register getMaster] getWidth]

    # Take the pin's centre, the row beyond the halo, and the site grid
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + $site_width * round(($x - [$core xMin]) / double($site_width))}]
    if {$pins_south} {
      set y [expr {$first_y - $row * $row_height}]
    } else {
      set y [expr {$first_y + $row * $row_height}]
    }
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] != 2} {
        continue
      }
      foreach pin $pins {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[[$pin getInst] getMaster] getName]]} {
          lappend chain [$pin getInst]
        }
      }
    }
    foreach cell $chain {
      $cell setLocation $x $y
    }
    set row [expr {1 - $row}]
    incr moved
  }
}
puts "SRAM read registers: $moved placed beside their pins, $unread outputs unread"
