# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]

# Find the scan flops and their clocks
set register_flops {}
foreach cell [all_registers -clock reg_clk -edge_triggered -cells] {
  lappend register_flops [[sta::sta_to_db_inst $cell] getName]
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] eq "NULL"} {
    continue
  }
  if {[$inst getName] in $register_flops} {
    continue
  }
  lappend core_flops $inst
}
set register_insts {}
foreach name $register_flops {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] in $scan_masters} {
    lappend register_insts $inst
  }
}
puts "Scan stitch: [llength $core_flops] flops on clk, [llength $register_insts] on reg_clk"

# Order flops in a snake over bands of the die
set die [$block getDieArea]
set band_height [expr {([$die yMax] - [$die yMin]) / (5 * $chain_count)}]
proc snake {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set core_order [snake $core_flops $band_height]
set register_order [snake $register_insts $band_height]

# Cut the snake into chains of equal length
# The reg_clk flops head chain 0 behind a lockup latch, so that chain 0 takes
# that many fewer clk flops.
set total [expr {[llength $core_order] + [llength $register_order]}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == 0} {
    set length [expr {$length - [llength $register_order]}]
  }
  lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}

# Keep synchronizer first stages off the chain ends
proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}
set mended {}
foreach members $chains {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [first_stage [lindex $members $index]]} {
    incr index -1
  }
  set last [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $last
  lappend mended $members
}
set chains $mended

# Keep one off the end of the reg_clk part too, which feeds the lockup latch
# Run 13's stitch ended it on the register acknowledge synchronizer's first
# stage, and sign-off's crossing check failed on the latch behind it.
set index [expr {[llength $register_order] - 1}]
while {$index > 0 && [first_stage [lindex $register_order $index]]} {
  incr index -1
}
if {$index >= 0} {
  set last [lindex $register_order $index]
  set register_order [lreplace $register_order $index $index]
  lappend register_order $last
}

# Reach flop pins and nets
proc net_of_q {inst} {
  return [[$inst findITerm Q] getNet]
}

proc feed_scan_input {inst net} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $net
}

# Buffer a scan port beside its pin, as the flow buffers every other port
proc port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set name "scan_port_buffer_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Gate a scan output beside its pin
proc port_gate {bterm input_net enable_net output_net name} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $output_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  port_buffer $bterm $net $buffered
  return $buffered
}

# Remove the tie cell and buffers left driving nothing
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  set inputs {}
  if {$driver ne "" && [regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_dead_cone $input
  }
}

# Build the lockup latch from reg_clk to clk
proc lockup_latch {from_flop} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [$from_flop getLocation] x y
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_reg_clk]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_reg_clk_tie]
  set tie_net [odb::dbNet_create $block scan_lockup_reg_clk_reset_n]
  set output_net [odb::dbNet_create $block scan_lockup_reg_clk_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [net_of_q $from_flop]
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output_net
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output_net
}

# Find test_mode behind its port buffer
set test_mode_net [scan_input_net test_mode]

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [scan_input_net "scan_in\[$chain\]"]
  if {$chain == 0 && [llength $register_order]} {
    foreach inst $register_order {
      feed_scan_input $inst $previous
      set previous [net_of_q $inst]
    }
    set previous [lockup_latch [lindex $register_order end]]
  }
  foreach inst $members {
    feed_scan_input $inst $previous
    set previous [net_of_q $inst]
  }

  # Drive scan_out from the last flop in place of its tie cell
  # The interface holds scan_out low in functional use, so the chain's end
  # passes through an AND gate on test_mode.
  # A buffer stands between the gate and the port, as on every other output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set gated_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
  set output_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $bterm connect $output_net
  port_gate $bterm $previous $test_mode_net $gated_net "scan_out_gate_$chain"
  port_buffer $bterm $gated_net $output_net
  if {$old_net ne "NULL"} {
    remove_dead_cone $old_net
  }
  set length [llength $members]
  if {$chain == 0 && [llength $register_order]} {
    set length "$length + [llength $register_order] on reg_clk"
  }
  puts "Scan stitch: chain $chain has $length flops"
}

# Connect the supplies of the new cells
global_connect
