# Verilog netlist of a flow database for the scan simulation
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
