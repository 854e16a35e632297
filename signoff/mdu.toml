# Mode-decision unit, revision A
include = "signoff/mdu.limits.toml"
design = "design.json"
patience = 4

# Flow variant whose results are judged (make FLOW_VARIANT=...)
[vars]
variant = "base"

[files]
synth = "build/mdu/results/ihp-sg13g2/mdu/$variant/1_2_yosys.v"
odb = "build/mdu/results/ihp-sg13g2/mdu/$variant/6_final.odb"
gds = "build/mdu/results/ihp-sg13g2/mdu/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as a release leaves them out for a
# block of over 10,000 cells (the sign-off manual, "decks"). On this 3 mm die
# two of their seven parts had not ended after 3 h 34 min (run 6); the main
# deck runs in full.
[decks]
extra_rules = false

# Runs beyond the twelve that design.json may list, from the same testbench.
# They count for coverage and mutants, and not at a release.
[[extra_bench]]
top = "mdu_tb"
files = ["tb/mdu_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=entropy_hold"]

# The queued packet's held flag on the wrong levels memory, which the twelve
# runs of design.json pass
[[fault]]
patch = "tests/cases/faults/ent_busy_queued_memory.patch"
command = "tb/run_bench.sh entropy_hold"
says = "ERROR case noise_p stream ent"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# The scan lockup latch between the reg_clk and clk parts of chain 0
[[allow]]
what = "latch"
names = ["scan_lockup_reg_clk"]
reason = "lockup latch where scan chain 0 passes from reg_clk flops to clk flops"

# Read-data bits that no register uses
[[allow]]
what = "constant_output"
names = [
  "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
  "reg_rdata[23]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]",
  "reg_rdata[31]"
]
reason = "no register in the interface's register map has a field in these bits, and unused bits read as zero (Mode-decision unit interface, Registers)"

# Write-data bits above every register's fields
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "no writable register in the interface's register map has a field above bit 15, and unused bits are ignored on writes (Mode-decision unit interface, Registers)"

# Candidate partition field
[[allow]]
what = "unread_input"
names = ["cand_tuser[9]", "cand_tuser[10]"]
reason = "the part field always equals the beat number modulo the shape's partition count, and the unit takes the partition from the beat number (Mode-decision unit interface, Candidates)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through the two-stage reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, asynchronous in the interface's port table, asserted at once and released through the two-stage reset synchronizer u_port_reset"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_out", "u_reg_cdc.core_acknowledge"]
reason = "four-phase request and acknowledge of the register port, each a level into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.port_resetting", "u_reg_cdc.core_resetting", "u_reg_cdc.port_reset_seen", "u_reg_cdc.core_reset_seen"]
reason = "each side's reset crosses as a level held until the other side reports it seen, through two-stage synchronizers each way"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_address", "u_reg_cdc.core_write", "u_reg_cdc.core_write_data"]
to = ["u_regs.*"]
reason = "address, write flag and data are captured before the request goes out and held until the acknowledge returns. The core takes them only on core_access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_cdc.reg_rdata"]
reason = "read data is written only on core_access and stays until the next request. The port side takes it on the edge where the synchronized acknowledge meets the request"

# Port reset into the source input
[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset.stage2"]
to = ["u_src_in.u_port_reset_sync.stage1"]
reason = "the synchronized port reset crosses as a level into a two-stage synchronizer without reset, so that the source input can tell a reset of both domains from a core reset"
