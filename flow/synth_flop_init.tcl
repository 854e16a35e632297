# Flip-flops without reset

# Give every flip-flop without reset an initial value of zero. Yosys ties a
# flip-flop without reset that only ever loads a one (the top bit of the
# dequantization scale, for example) to that one, while the comparison with
# the RTL starts such a register at zero and cannot pair it. The value only
# steers the optimization, since the kit's flip-flops have no initial state.
setundef -zero -init {t:$dff}
