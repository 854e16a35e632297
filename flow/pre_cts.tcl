# SRAM clock pins off the register tree

# Detach each macro's clock pin, so that the tree builder balances only the
# registers. The post-tree hook hangs the macros on an early branch of their own.
set ::sram_clock_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected A_CLK"
  }
  lappend ::sram_clock_macros [$inst getName]
  $clock_pin disconnect
}
puts "Detached the clock pins of [llength $::sram_clock_macros] macros"
if {[llength $::sram_clock_macros] != 9} {
  error "expected the clock pins of 9 SRAM macros, found [llength $::sram_clock_macros]"
}


# Open the channel middles to the tree's buffers
# The floorplan keeps the middle of each channel between facing macros free
# of cells, so that global placement leaves the channel's wires a way out by
# its open end. With the pin bands full of the macros' own registers, a tree
# buffer that the builder puts beside those registers finds no free site in
# the channel, and the legalizer moved it across the next macro row: in run
# 17 the leaves of the u_upnb write registers, north of u_src1, were driven
# from below u_src0, 350 um away, and their pins were among the clock slews
# over sign-off's limit. After global placement the middles have served the
# placer, so they are opened here, to the tree and to the repairs after it.
# Corridors at the row ends and the gaps between back-to-back macros stay.
# A channel middle lies between a macro above and one below, clear of both by
# the same halo and pin band; a gap between back-to-back macros touches both. The stage's environment no longer holds the
# floorplan's halo, so the gaps are compared with each other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set gap_above ""
  set gap_below ""
  foreach macro $macro_boxes {
    if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} {
      continue
    }
    if {[$macro yMin] >= [$box yMax]} {
      set gap [expr {[$macro yMin] - [$box yMax]}]
      if {$gap_above eq "" || $gap < $gap_above} {
        set gap_above $gap
      }
    }
    if {[$macro yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$macro yMax]}]
      if {$gap_below eq "" || $gap < $gap_below} {
        set gap_below $gap
      }
    }
  }
  if {$gap_above ne "" && $gap_below ne "" && $gap_above > 0 && abs($gap_above - $gap_below) <= $dbu} {
    puts [format "Opened the channel middle from (%.2f, %.2f) to (%.2f, %.2f) um" \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 4} {
  error "expected the middles of 4 channels between facing macros, found $opened"
}
