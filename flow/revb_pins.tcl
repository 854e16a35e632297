# Revision B candidate pins

# The database is revision A's final one, and the SDC beside it is revision
# B's flow SDC (constraints/mdu_revb_flow.sdc), which the stage writes out
# resolved on the built tree for the repair stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(LAYER_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the notch's inside corner
set die [$block getDieArea]
set notch_x ""
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
    set notch_x [expr {[$point getX] / double($dbu)}]
    set notch_y [expr {[$point getY] / double($dbu)}]
  }
}
if {$notch_x eq ""} {
  error "revision B: the die outline has no inside corner"
}
puts [format "Revision B: inside corner at (%.2f, %.2f) um" $notch_x $notch_y]

# Keep the candidate order of revision A
# Bit 0 of cand_tdata stands nearest the corner, then the rest of cand_tdata,
# cand_tuser, cand_tvalid and cand_tready, as the floorplan packs them.
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set candidate_pins [concat [bus_bits cand_tdata*] [bus_bits cand_tuser*] cand_tvalid cand_tready]
if {[llength $candidate_pins] != 194} {
  error "revision B: [llength $candidate_pins] candidate pins, not 194"
}

# Note every placed cell, so that the stage can show it moved none
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Move the pins to the vertical inner edge, 10 um up from the corner
# The pitch (0.84 um, two Metal3 tracks) and stub size are those of the
# floorplan's own placement on this edge.
set pin_length 0.96
set pin_width 0.20
set position [expr {0.42 * ceil(($notch_y + 10.0) / 0.42)}]
set x [expr {$notch_x - $pin_length / 2}]
set moved_nets {}
foreach name $candidate_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $x $position] -pin_size [list $pin_length $pin_width]
  set net [[$block findBTerm $name] getNet]
  lappend moved_nets $net
  set position [expr {$position + 0.84}]
}
puts [format "Revision B: %d candidate pins on the vertical edge from y %.2f to %.2f um" \
  [llength $candidate_pins] [expr {0.42 * ceil(($notch_y + 10.0) / 0.42)}] [expr {$position - 0.84}]]

# Reroute the candidate nets
# Only these nets lose their wires. As in revision A's ECO stage, the fillers
# are taken out for the route and placed again after it, and Metal4 is closed
# over the SRAMs, so that the new guides keep off their supply pins.
remove_fillers
source $::env(FASTROUTE_TCL)
pin_access
set route_args {-congestion_iterations 5 -allow_congestion -verbose}
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Close the notch on every signal layer
# The routers take the die's bounding box, and the shortest way from the new
# pins to the candidate input cells south of the corner runs through the
# notch. The obstructions stay until the antenna repair has ended.
set notch_obstructions {}
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box]
}

# Route the candidate nets globally
# A global route of the whole block takes only nets without wires, here the
# candidate nets, and keeps every other net's guides. The incremental global
# route that the ECO stage uses saw no change in these nets (a pin moved
# before it started, wires cleared after), so that the detailed route kept
# their old guides to the horizontal edge and left 25,366 violations at the
# corner after its first pass, and 5,883 after its fourth.
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_revb_pins.rpt
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Detailed route, then repair antennas on the new wires
set drc_report $::env(REPORTS_DIR)/6_revb_pins_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "Revision B: antenna round $round"
  repair_antennas -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/revb_pins_antennas.log
foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Fill and count the cells that the stage changed
# Antenna diodes are the only cells that it may add.
filler_placement $::env(FILL_CELLS)
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "Revision B: $changed cells new, resized or moved by the pin stage"

# Connect supplies and write the stage's database
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
