# Notch obstructions before the final report

# The L-shaped die gets system-reserved obstructions over the notch on every
# layer. The stock final report deletes all obstructions before it writes the
# DEF and stops on these (ODB-1111, run 6), so they are released first. The
# die polygon still keeps the notch empty.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
puts "Final report: released $released notch obstructions"
