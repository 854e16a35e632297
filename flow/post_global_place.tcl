# After global placement

# Put the SRAM read registers at their pins, then stitch the scan chains
# The chains are ordered by location, so they follow the move.
set hook_dir [file dirname [info script]]
source $hook_dir/sram_read_registers.tcl
source $hook_dir/scan_stitch.tcl

# Release the pin band fences
# They guide global placement only. Cells that repair adds later belong to
# no region, and the legalizer kept them out of the bands, across the macro
# row from the nets that they serve (run 9: buffers on SRAM inputs 250 um
# south of the row, and 4,625 overflow in global routing).
foreach region [[ord::get_db_block] getRegions] {
  if {![string match band_* [$region getName]]} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
puts "Pin band fences released"

# Free the bands' outer rows again
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[odb::dbBoolProperty_find $blockage global_placement_only] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "Pin band blockages for global placement removed"
