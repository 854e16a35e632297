# Mode-decision unit flow settings

export DESIGN_NAME     = mdu
export DESIGN_NICKNAME = mdu
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design sources, package first
INTRA_LANES ?= 3
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/mdu_pkg.sv \
  $(filter-out %/mdu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = INTRA_LANES $(INTRA_LANES)

# Constraints
export SDC_FILE        = $(PROJECT_DIR)/constraints/mdu_flow.sdc
export MDU_CONSTRAINTS = $(PROJECT_DIR)/constraints
export MDU_FLOW_SDC    = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7142

# SRAM macros with all three corners
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
# Map with ABC's area script and drop its buffers at the floorplan, since
# repair rebuilds buffering where the placed timing needs it.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL ?= 0
# The loop's transposes and prediction store are register arrays of up to
# 6,144 bits, meant as flip-flops.
export SYNTH_MEMORY_MAX_BITS = 8192
# Synthesis that keeps register names for the comparison with the RTL
# SYNTH_REGISTER_NAMES=1 takes all three parts below, and a list of parts
# (make SYNTH_REGISTER_NAMES="memory init" FLOW_VARIANT=names_mem_init)
# takes only those. Give each choice its own FLOW_VARIANT.
#   memory  register arrays mapped word by word at the read
#   init    flip-flops without reset start at zero, so none is tied to one
#   fsm     state machines keep the RTL's encoding (-nofsm)
# Sign-off's rtl check passes on the synthesized netlist with all three, and
# fails without fsm or without init (run 15). Run 9 placed all three 1.3 ns
# behind run 8 in an older flow, but with the present flow they placed at
# -1.413 ns against the default's -1.967 ns, and placements of netlists with
# nearly the same loop logic spread over about 1.3 ns (run 15). All three are
# on by default from run 15 on; SYNTH_REGISTER_NAMES=0 gives the stock names.
SYNTH_REGISTER_NAMES ?= 1
REGISTER_NAME_PARTS := $(if $(filter 1,$(SYNTH_REGISTER_NAMES)),memory init fsm,$(filter-out 0,$(SYNTH_REGISTER_NAMES)))
ifneq ($(filter-out memory init fsm,$(REGISTER_NAME_PARTS)),)
$(error SYNTH_REGISTER_NAMES takes 0, 1 or a list of memory, init and fsm, not '$(SYNTH_REGISTER_NAMES)')
endif
ifneq ($(filter memory,$(REGISTER_NAME_PARTS)),)
ifneq ($(filter init,$(REGISTER_NAME_PARTS)),)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl
else
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memory_words.tcl
endif
else ifneq ($(filter init,$(REGISTER_NAME_PARTS)),)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_flop_init.tcl
endif
ifneq ($(filter fsm,$(REGISTER_NAME_PARTS)),)
export SYNTH_ARGS = -nofsm
endif
SYNTH_REGISTER_HOOKS = $(if $(SYNTH_CANONICALIZE_TCL),$(FLOW_DIR)/synth_memory_words.tcl $(FLOW_DIR)/synth_flop_init.tcl)

# Floorplan
# The footprint hook draws the L outline again at the utilization given here,
# places macros and pins, and needs none of the platform's pad files.
export CORE_UTILIZATION      = 52
# Outline frozen at RTL freeze (run 5); later RTL changes fill it a little more
export FROZEN_DIE            = 3031.20 2472.12
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(FLOW_DIR)/floorplan.tcl
export CANDIDATE_PIN_EDGE   ?= notch_south
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/post_floorplan.tcl
export SCAN_FLOP_MAP         = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                               sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export MACRO_PLACE_HALO      = 20 20
# Band along each SRAM pin edge in a channel, beyond the halo, for the
# macro's own interface cells
export CHANNEL_PIN_BAND      = 40
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl

# Placement
# The stage reports take minutes at this size; the timing report of the
# placed design is written by the project's own script instead.
export SKIP_REPORT_METRICS   = 1
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pre_global_place.tcl
# Members held at their pins during global placement: all, or only the reads
export PIN_BAND_HOLD        ?= all
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS           = 8

# Clock tree
# The kit's fanout limit of 8 binds the tree too. The macros' clock pins are
# taken off before the tree is built and put on an early branch after it.
# Buffers 600 um apart keep the tree over the 3 mm die to about 2.8 ns at the
# slow corner, against about 4 ns at 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 600
# Leaf buffers moved back to their registers after the tree builder
# (flow/post_cts.tcl): 1 in run 36, off since (run 36 record)
export CTS_LEAF_MOVE         ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Repair margins for the stages after placement
# Setup repair works on the worst tenth of the failing endpoints. At this size
# a full pass after the tree ran 400 rounds in 8 minutes with 3,068 endpoints
# still failing. A hold margin of 0.03 ns left 23 scan-data endpoints up to
# 0.048 ns short at the fast corner in run 8's sign-off.
export HOLD_SLACK_MARGIN  = 0.08
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT    = 10

# Layer capacitance on the global routes, fitted to the final extraction and
# scaled by corner as sign-off scales it (make rc-correlation, run 13)
export LAYER_RC_TCL = $(FLOW_DIR)/layer_rc.tcl

# Routing layers, Metal1 to Metal5 for signals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Antennas, fill and detailed routing
# The router's search passes stop at 8: in run 5 the count stood at about
# 1,470 from the sixth pass on, beside the overflow that global routing left.
# Antenna repair follows in up to four rounds, each rerunning the router
# and each only while the check still finds a net over the ratio. In run 17
# one round (646 diodes) left 15 nets, and in run 38 two rounds (651 diodes)
# left 3, one of them the east SRAM clock branch at ratio 614.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4
export DETAILED_ROUTE_END_ITERATION = 8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/pre_final_report.tcl

# Timing repair on the routed database (make eco), on sign-off's extraction
# Setup margin for the rerouted wires of resized cells, hold margin, and the
# most sizing rounds (each round takes every endpoint under the margin)
export ECO_SETUP_MARGIN  ?= 0.08
export ECO_HOLD_MARGIN   ?= 0.03
export ECO_SIZING_ROUNDS ?= 8
# Hold slack that a hold delay cell must keep through it when the stage gives
# it a faster cell (above ECO_HOLD_MARGIN, since the cell's nets are rerouted)
export ECO_RELAX_HOLD_MARGIN ?= 0.05
