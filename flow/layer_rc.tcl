# Layer capacitance for global-route estimates

# Set each routing layer's capacitance to what the final extraction gives
# (fF/um, fitted by make rc-correlation on run 13). The platform's table has
# Metal5 at 0.0857 fF/um, half the extracted value, so repair on the global
# routes left the long Metal5 nets about half sized (run 13: -0.66 ns
# estimated, -3.33 ns extracted on the same routes). Sign-off scales the
# nominal extraction by 1.12 at the slow corner and by 0.88 at the fast one,
# and so does this table. Resistance stays the platform's.
set extracted {Metal2 0.1542 Metal3 0.1679 Metal4 0.1603 Metal5 0.1805}
set resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} $extracted {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
}
