# After global placement

# Release the pin band fences and their blockages
# They guide global placement only. Cells that repair adds later belong to
# no region, and the legalizer kept them out of the bands, across the macro
# row from the nets that they serve (run 9: buffers on SRAM inputs 250 um
# south of the row, and 4,625 overflow in global routing).
foreach region [[ord::get_db_block] getRegions] {
  if {![string match band_* [$region getName]]} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    $inst setPlacementStatus PLACED
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[odb::dbBoolProperty_find $blockage global_placement_only] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "Pin band fences and their blockages released"

# Put the SRAM read registers at their pins, then stitch the scan chains
# The placer may have put buffers in front of a register, which follow it.
# The chains are ordered by location, so they follow the move.
set hook_dir [file dirname [info script]]
source $hook_dir/sram_read_registers.tcl
source $hook_dir/scan_stitch.tcl
