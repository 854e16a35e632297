# Scan flop swap

# Swap every flop for its scan twin, keeping its name and nets
# swapMaster refuses a master with more pins (ODB-0045), so each flop is
# rebuilt here, after the floorplan and before the power grid.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  # Rebuild the flop and its connections
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $net
    dict set nets Q $net
  }

  # Hold each flop in shift until the chains are stitched
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
  puts "Scan swap: $count flops to $master"
}
puts "Scan swap: [llength $flops] flops in all"
