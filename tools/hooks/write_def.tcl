# The placed design as DEF and Verilog, since only laypnr reads its own .odb
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
