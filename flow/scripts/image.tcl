# Layout picture of the placed design

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS)/3_4_place.odb

save_image -resolution 2.0 $::env(RESULTS)/3_4_place.png
