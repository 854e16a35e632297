# After global placement

# Put the SRAM read registers at their pins, then stitch the scan chains
# The chains are ordered by location, so they follow the move.
set hook_dir [file dirname [info script]]
source $hook_dir/sram_read_registers.tcl
source $hook_dir/scan_stitch.tcl
