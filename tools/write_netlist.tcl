# Netlist of a layout stage

# Read the stage's database and write its Verilog
set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
read_db $database
write_verilog $netlist
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of $database written to $netlist"
