set corner none
source flow/common.tcl
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
