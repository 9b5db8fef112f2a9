# Final database, DEF and netlist

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/5_11_antenna.odb
check_rows_filled

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS)/6_final.v
