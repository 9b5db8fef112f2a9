# Final database, DEF and netlist of the ECO

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
check_rows_filled

write_db $::env(RESULTS)/7_final.odb
write_def $::env(RESULTS)/7_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS)/7_final.v
