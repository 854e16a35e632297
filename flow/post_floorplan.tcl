# After the floorplan

# Swap in scan flops, then fence the channel bands
# The fences name their cells, so they follow the swap, which rebuilds every flop.
set hook_dir [file dirname [info script]]
source $hook_dir/scan_swap.tcl
source $hook_dir/channel_fences.tcl
