# Register arrays word by word

# Map every inferred memory to flip-flops one word at a time, before the
# stock synthesis sees it. Left to synthesis, memory_share merges adjacent
# words into a wide one and the flip-flops take the wide word's index (word 1
# of pipe_data becomes pipe_data[0][128..255]), so they no longer carry the
# RTL's names and the comparison with the RTL loses them.
memory_collect
memory_map
