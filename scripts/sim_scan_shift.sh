#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
variant=${FLOW_VARIANT:-base}
database=${SCAN_DB:-$project/build/mdu/results/ihp-sg13g2/mdu/$variant/6_final.odb}
work=${SCAN_WORK:-$project/build/mdu/scan_shift/$variant}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
extra_bits=64

fail() {
  echo "sim_scan_shift: FAIL $*"
  exit 1
}

echo "sim_scan_shift: $database"
for file in "$database" "$cells" "$primitives" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlist
# A chain runs from scan_in[i] through buffers to a flop's SCD, on from that
# flop's output, through lockup latches at D, and ends at scan_out[i] behind
# the AND gate that test_mode opens. An inverter or a Q_N output on the way
# inverts the data.
cat > "$work/trace.tcl" <<'EOF'
read_db $::env(SCAN_DB_FILE)
set block [ord::get_db_block]
set out [open $::env(SCAN_CHAINS_FILE) w]

proc next_stage {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [regexp {^sg13g2_dl} $master])} {
        lappend found [list cell $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv|and2)} $master]} {
        set flip [regexp {^sg13g2_inv} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted ^ $flip}]
          }
        }
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $out "$chain error scan_in_drives_nothing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set inverted 0
  set visited {}
  set ending ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set ending "branch_of_[llength $next]"
      break
    }
    lassign [lindex $next 0] kind item flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set ending $item
      break
    }
    if {[dict exists $visited [$item getName]]} {
      set ending loop
      break
    }
    dict set visited [$item getName] 1
    if {[regexp {^sg13g2_dl} [[$item getMaster] getName]]} {
      incr latches
    } else {
      incr flops
    }
    set output ""
    foreach pin {Q Q_N} {
      set iterm [$item findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [next_stage [$iterm getNet]]]} {
        set output $pin
        set net [$iterm getNet]
      }
    }
    if {$output eq ""} {
      set ending "open_after_[$item getName]"
      break
    }
    if {$output eq "Q_N"} {
      set inverted [expr {!$inverted}]
    }
  }
  if {$ending eq "scan_out\[$chain\]"} {
    puts $out "$chain $flops $latches $inverted"
  } else {
    puts $out "$chain error $ending"
  }
}
close $out
write_verilog $::env(SCAN_NETLIST_FILE)
EOF
echo "sim_scan_shift: tracing chains and writing the netlist"
SCAN_DB_FILE=$database SCAN_CHAINS_FILE=$work/chains.txt SCAN_NETLIST_FILE=$work/netlist.v \
  openroad -exit -no_init "$work/trace.tcl" > "$work/trace.log" 2>&1 \
  || fail "openroad stopped, see $work/trace.log"
[ -s "$work/netlist.v" ] || fail "no netlist written"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "expected 8 chains in $work/chains.txt"
if grep -q error "$work/chains.txt"; then
  grep error "$work/chains.txt" | sed 's/^/sim_scan_shift: chain /'
  fail "a chain does not run from scan_in to scan_out"
fi
while read -r chain flops latches inverted; do
  echo "sim_scan_shift: chain $chain has $flops flip-flops and $latches lockup latches, inverted $inverted"
done < "$work/chains.txt"

# Give each flop and latch output a 0.1 ns delay
# The kit's models have no delay, so a flop behind a deeper clock branch would
# otherwise take its neighbour's new value in the same time step.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells" > "$work/cells.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cells"
echo "sim_scan_shift: delayed $delayed flop and latch outputs in the cell models"

# Write the testbench
# Both clocks run together at 40 ns, with scan_en and test_mode high and the
# resets released. Each chain takes its own burst of pseudo-random bits and
# then zeros, and after exactly its length in cycles scan_out must repeat the
# burst bit for bit. The zeros keep the rest of the netlist quiet, which
# makes the run several times shorter than one with random bits throughout.
{
  echo '`timescale 1ns/10ps'
  echo 'module scan_shift_tb;'
  echo '  localparam int CHAINS = 8;'
  echo "  localparam int EXTRA = $extra_bits;"
  echo '  int length [CHAINS];'
  echo '  bit inverted [CHAINS];'
  echo '  initial begin'
  awk '{printf "    length[%d] = %d;\n    inverted[%d] = %d;\n", $1, $2, $1, $4}' "$work/chains.txt"
  echo '  end'
  cat <<'EOF'
  localparam int LONGEST = 4096;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        src_tready, cand_tready, ent_tvalid, ent_tlast, rec_tvalid, rec_tlast, reg_ack;
  wire [63:0]  ent_tdata;
  wire [127:0] rec_tdata;
  wire [31:0]  reg_rdata;

  mdu dut (
    .clk(clk), .rst_n(1'b1),
    .src_tdata(64'd0), .src_tvalid(1'b0), .src_tlast(1'b0), .src_tready(src_tready),
    .cand_tdata(128'd0), .cand_tuser(64'd0), .cand_tvalid(1'b0), .cand_tready(cand_tready),
    .ent_tdata(ent_tdata), .ent_tvalid(ent_tvalid), .ent_tlast(ent_tlast), .ent_tready(1'b0),
    .rec_tdata(rec_tdata), .rec_tvalid(rec_tvalid), .rec_tlast(rec_tlast), .rec_tready(1'b0),
    .reg_clk(clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  bit pattern [CHAINS][LONGEST + EXTRA];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures;
  int longest;

  initial begin
    #1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int unsigned state;
      state = 32'h1234_5678 + 32'h9e37_79b9 * (c + 1);
      for (int k = 0; k < LONGEST + EXTRA; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = k < EXTRA ? state[0] : 1'b0;
      end
      if (length[c] > longest) longest = length[c];
      mismatches[c] = 0;
      unknowns[c] = 0;
    end
    if (longest > LONGEST) begin
      $display("sim_scan_shift: FAIL chain of %0d flops is longer than the testbench's %0d", longest, LONGEST);
      $finish;
    end

    // Shift, one bit in each chain a cycle
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = cycle - length[c];
        if (k >= 0 && k < EXTRA) begin
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== (pattern[c][k] ^ inverted[c])) begin
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern[c][cycle];
      end
      if (cycle % 500 == 0) $display("sim_scan_shift: cycle %0d of %0d", cycle, longest + EXTRA);
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("sim_scan_shift: chain %0d, %0d cycles, %0d of %0d bits wrong, %0d unknown",
               c, length[c], mismatches[c], EXTRA, unknowns[c]);
      if (mismatches[c] != 0 || unknowns[c] != 0) failures++;
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL in %0d chains", failures);
    $finish;
  end
endmodule
EOF
} > "$work/scan_shift_tb.sv"

# Compile and run
echo "sim_scan_shift: compiling with Icarus Verilog"
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$primitives" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Icarus could not compile the netlist"; }
echo "sim_scan_shift: simulating"
stdbuf -oL vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered '^sim_scan_shift\|^SCAN SHIFT'
grep -q '^SCAN SHIFT PASS' "$work/sim.log" || fail "see $work/sim.log"
echo "sim_scan_shift: PASS"
