# Flow hooks as prerequisites of their stages

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL) $(SYNTH_REGISTER_HOOKS)
$(RESULTS_DIR)/1_synth.odb: $(MDU_CONSTRAINTS)/mdu_func.sdc
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/channel_fences.tcl \
  $(FOOTPRINT_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/sram_read_registers.tcl $(FLOW_DIR)/scan_stitch.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
