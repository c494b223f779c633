source $::env(FAULT_CASE)

write_verilog $::env(FAULT_NETLIST)
