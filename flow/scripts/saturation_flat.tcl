# Flat netlist of a synthesis database

read_db $::env(FLAT_DB)
write_verilog $::env(FLAT_NETLIST)
puts "flat: [llength [[ord::get_db_block] getInsts]] cells in $::env(FLAT_NETLIST)"
