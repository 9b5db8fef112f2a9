# Filler cells and detailed routing

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/5_1_grt.odb

# Fillers go in before detailed routing. Decap cells are left out because they break the kit's
# Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_rows_filled

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(RESULTS)/5_2_route.odb
