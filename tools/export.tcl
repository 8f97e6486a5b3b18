# Placed views

read_db $::env(ODB)
puts "export: [[ord::get_db_block] getName] from $::env(ODB)"

# Write the DEF for sign-off and the netlist for equivalence
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG)
