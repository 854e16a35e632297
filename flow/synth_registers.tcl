# Register arrays and flip-flops without reset

set hook_dir [file dirname [info script]]
source [file join $hook_dir synth_memory_words.tcl]
source [file join $hook_dir synth_flop_init.tcl]
