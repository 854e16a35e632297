# Scan output gated by the wrong enable

# Move chain 0's output gate from test_mode to scan_en, so that scan_out[0]
# follows the chain whenever scan_en is high in functional use.
read_db $::env(BAD_FROM)
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set enable [$gate findITerm B]
set scan_en [[$block findBTerm scan_en] getNet]
$enable disconnect
$enable connect $scan_en
puts "scan_out_gate_0 now gated by scan_en"
write_db $::env(BAD_TO)
