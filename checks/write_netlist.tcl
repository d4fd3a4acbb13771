# Netlist of a saved layout

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "netlist: wrote $::env(OUT_NETLIST)"
