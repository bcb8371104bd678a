set netlist $::env(TESTS_NETLIST)
read_db $::env(TESTS_DATABASE)
write_verilog $netlist.tmp
file rename -force $netlist.tmp $netlist
