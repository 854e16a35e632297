# Register arrays and flip-flops without reset

# Map every inferred memory to flip-flops one word at a time, before the
# stock synthesis sees it. Left to synthesis, memory_share merges adjacent
# words into a wide one and the flip-flops take the wide word's index (word 1
# of pipe_data becomes pipe_data[0][128..255]), so they no longer carry the
# RTL's names and the comparison with the RTL loses them.
memory_collect
memory_map

# Give every flip-flop without reset an initial value of zero. Yosys ties a
# flip-flop without reset that only ever loads a one (the top bit of the
# dequantization scale, for example) to that one, while the comparison with
# the RTL starts such a register at zero and cannot pair it. The value only
# steers the optimization, since the kit's flip-flops have no initial state.
setundef -zero -init {t:$dff}
