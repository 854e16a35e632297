# Layer capacitance for global-route estimates

# Set each routing layer's capacitance to what the final extraction gives.
# The platform's table has Metal5 at 0.0857 fF/um, half the extracted value,
# so repair on the global routes left the long Metal5 nets about half sized
# (run 13: -0.66 ns estimated, -3.33 ns extracted on the same routes).
# Resistance stays the platform's.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.542E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.679E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.603E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.805E-04
